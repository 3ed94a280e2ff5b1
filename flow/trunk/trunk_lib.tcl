# ----------------------------------------------------------------------
# trunk_lib.tcl
# Clock trunk trace and group routing procedures
# ----------------------------------------------------------------------

# Trunk trace
# A net of the clock network is a leaf when every load, antenna diodes and
# loads that drive nothing aside, is a register or macro clock pin. Every
# other net reached from the ports is trunk. The trace crosses cells by
# their combinational Liberty arcs, as the compliance report does.

proc clock_cell_arcs { master } {
  global clock_cell_arcs
  set name [$master getName]
  if { [info exists clock_cell_arcs($name)] } {
    return $clock_cell_arcs($name)
  }
  set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
  if { $lib_cell eq "" } {
    set clock_cell_arcs($name) {}
    return {}
  }
  set clock_pins {}
  set through {}
  foreach arc_set [$lib_cell timing_arc_sets] {
    set role [$arc_set role]
    set from [[$arc_set from] name]
    if { $role in {"Reg Clk to Q" "Latch En to Q"} } {
      lappend clock_pins $from
    } elseif { $role eq "combinational" } {
      dict lappend through $from [[$arc_set to] name]
    }
  }
  set clock_cell_arcs($name) [list [lsort -unique $clock_pins] $through]
  return $clock_cell_arcs($name)
}

proc clock_trunk_nets { block ports } {
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
      utl::error FLW 9700 "clock port $port is missing or unconnected"
    }
    lappend queue [$bterm getNet]
  }

  set trunk {}
  set seen  {}
  while { [llength $queue] } {
    set queue [lassign $queue net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set sinks  0
    set others 0
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] ne "INPUT" } {
        incr others
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if { [$master getType] == "BLOCK" } {
        incr sinks
        continue
      }
      if { [$master getType] == "CORE_ANTENNACELL" } {
        continue
      }
      set arcs [clock_cell_arcs $master]
      if { [llength $arcs] == 0 } {
        incr others
        continue
      }
      lassign $arcs clock_pins through
      set pin [[$iterm getMTerm] getName]
      if { $pin in $clock_pins } {
        incr sinks
        continue
      }
      set driven {}
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend driven $output
        }
      }
      if { [llength $driven] == 0 } {
        continue
      }
      incr others
      set reached [expr { [dict exists $through $pin] ? [dict get $through $pin] : {} }]
      foreach output $driven {
        if { [[$output getMTerm] getName] in $reached } {
          lappend queue [$output getNet]
        }
      }
    }
    if { $sinks == 0 || $others > 0 } {
      lappend trunk $net
    }
  }
  return $trunk
}

# Group routing

# The router skips special nets, and pin access skips their pins. Their
# guides are taken off meanwhile, since the router stops on a guide that
# reaches no pin it can access (DRT-0218).
proc set_aside { nets } {
  set guides {}
  foreach net $nets {
    $net setSpecial
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list $net [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    $net clearGuides
  }
  return $guides
}

proc bring_back { nets guides } {
  foreach net $nets {
    $net clearSpecial
  }
  foreach guide $guides {
    lassign $guide net layer via_layer xl yl xh yh congested
    set box [odb::Rect]
    $box init $xl $yl $xh $yh
    odb::dbGuide_create $net $layer $via_layer $box $congested
  }
}

proc pin_boxes { net } {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Instances by 10 um bins of the die
proc bin_instances { } {
  global block dbu instance_bins bin_size
  set bin_size [expr { int(round(10.0 * $dbu)) }]
  set instance_bins {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ni {CORE CORE_ANTENNACELL} } {
      continue
    }
    set box [$inst getBBox]
    for { set i [expr { [$box xMin] / $bin_size }] } { $i <= [$box xMax] / $bin_size } { incr i } {
      for { set j [expr { [$box yMin] / $bin_size }] } { $j <= [$box yMax] / $bin_size } { incr j } {
        dict lappend instance_bins $i,$j $inst
      }
    }
  }
}

proc instances_near { xl yl xh yh } {
  global instance_bins bin_size
  set found {}
  for { set i [expr { $xl / $bin_size }] } { $i <= $xh / $bin_size } { incr i } {
    for { set j [expr { $yl / $bin_size }] } { $j <= $yh / $bin_size } { incr j } {
      if { [dict exists $instance_bins $i,$j] } {
        lappend found {*}[dict get $instance_bins $i,$j]
      }
    }
  }
  return [lsort -unique $found]
}

# Blockages over the die outside the pin windows of the given nets. Each
# window is the pin box grown by window_reach, cut back where it meets the
# window of another pin, so that a blocked strip of window_gap separates
# them, but never to less than window_least around the pin, which the via
# stack of the pin needs. A met1 or met2 wire then stays inside the window of one pin. The
# area is cut into bands between window edges, and equal spans of
# neighbouring bands are joined.
proc block_outside_windows { nets } {
  global block tech die dbu window_reach window_gap window_least access_layers
  set grow  [expr { int(round($window_reach * $dbu)) }]
  set gap   [expr { int(round($window_gap * $dbu)) }]
  set least [expr { int(round($window_least * $dbu)) }]
  set pins {}
  foreach net $nets {
    foreach box [pin_boxes $net] {
      lappend pins $box
    }
  }
  set pins [lsort -integer -index 0 $pins]

  set windows {}
  foreach pin $pins {
    lassign $pin xl yl xh yh
    lappend windows [list [expr { max([$die xMin], $xl - $grow) }] [expr { max([$die yMin], $yl - $grow) }] \
                          [expr { min([$die xMax], $xh + $grow) }] [expr { min([$die yMax], $yh + $grow) }]]
  }
  set count [llength $pins]
  set reach [expr { 2 * $grow + $gap }]
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $pins $i] axl ayl axh ayh
    for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
      lassign [lindex $pins $j] bxl byl bxh byh
      if { $bxl - $axh >= $reach } {
        break
      }
      if { $byl - $ayh >= $reach || $ayl - $byh >= $reach } {
        continue
      }
      # Cut across the wider of the two gaps between the pin boxes.
      set gap_x [expr { max($bxl - $axh, $axl - $bxh) }]
      set gap_y [expr { max($byl - $ayh, $ayl - $byh) }]
      lassign [lindex $windows $i] wa_xl wa_yl wa_xh wa_yh
      lassign [lindex $windows $j] wb_xl wb_yl wb_xh wb_yh
      if { $gap_x >= $gap_y } {
        if { $bxl >= $axh } {
          set middle [expr { ($axh + $bxl) / 2 }]
          set wa_xh [expr { max($axh + $least, min($wa_xh, $middle - $gap / 2)) }]
          set wb_xl [expr { min($bxl - $least, max($wb_xl, $middle + $gap / 2)) }]
        } else {
          set middle [expr { ($bxh + $axl) / 2 }]
          set wb_xh [expr { max($bxh + $least, min($wb_xh, $middle - $gap / 2)) }]
          set wa_xl [expr { min($axl - $least, max($wa_xl, $middle + $gap / 2)) }]
        }
      } else {
        if { $byl >= $ayh } {
          set middle [expr { ($ayh + $byl) / 2 }]
          set wa_yh [expr { max($ayh + $least, min($wa_yh, $middle - $gap / 2)) }]
          set wb_yl [expr { min($byl - $least, max($wb_yl, $middle + $gap / 2)) }]
        } else {
          set middle [expr { ($byh + $ayl) / 2 }]
          set wb_yh [expr { max($byh + $least, min($wb_yh, $middle - $gap / 2)) }]
          set wa_yl [expr { min($ayl - $least, max($wa_yl, $middle + $gap / 2)) }]
        }
      }
      lset windows $i [list $wa_xl $wa_yl $wa_xh $wa_yh]
      lset windows $j [list $wb_xl $wb_yl $wb_xh $wb_yh]
    }
  }

  set edges [list [$die yMin] [$die yMax]]
  foreach window $windows {
    lappend edges [lindex $window 1] [lindex $window 3]
  }
  set edges   [lsort -integer -unique $edges]
  set pending [lsort -integer -index 1 $windows]
  set active  {}
  set open    {}
  set blocked {}
  foreach y_lo [lrange $edges 0 end-1] {
    while { [llength $pending] && [lindex $pending 0 1] <= $y_lo } {
      set pending [lassign $pending window]
      lappend active $window
    }
    set active [lsearch -all -inline -index 3 -integer -not -exact $active $y_lo]
    set spans {}
    set x [$die xMin]
    foreach window [lsort -integer -index 0 $active] {
      lassign $window xl yl xh yh
      if { $xl > $x } {
        lappend spans [list $x $xl]
      }
      set x [expr { max($x, $xh) }]
    }
    if { $x < [$die xMax] } {
      lappend spans [list $x [$die xMax]]
    }
    set next {}
    foreach span $spans {
      dict set next $span [expr { [dict exists $open $span] ? [dict get $open $span] : $y_lo }]
    }
    dict for {span start} $open {
      if { ![dict exists $next $span] } {
        lappend blocked [list [lindex $span 0] $start [lindex $span 1] $y_lo]
      }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend blocked [list [lindex $span 0] $start [lindex $span 1] [$die yMax]]
  }

  set obstructions {}
  foreach name $access_layers {
    set layer [$tech findLayer $name]
    foreach box $blocked {
      lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
    }
  }

  # met1 over the pins of other nets inside a window stays free for their
  # own access. The router that routes those nets later cannot move the
  # held trunk, and it left 31 shorts at such pins in one trial.
  set in_group {}
  foreach net $nets {
    dict set in_group [$net getName] 1
  }
  set met1 [$tech findLayer met1]
  set done {}
  foreach window $windows {
    lassign $window xl yl xh yh
    foreach inst [instances_near $xl $yl $xh $yh] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net getSigType] in {POWER GROUND}
             || [dict exists $in_group [$net getName]] } {
          continue
        }
        set box [$iterm getBBox]
        set key "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        if { [$box xMax] <= $xl || [$box xMin] >= $xh || [$box yMax] <= $yl || [$box yMin] >= $yh
             || [dict exists $done $key] } {
          continue
        }
        dict set done $key 1
        lappend obstructions [odb::dbObstruction_create $block $met1 {*}$key]
      }
    }
  }
  utl::info FLW 9701 [format "clock trunk: %d nets, %d pin windows, %d blockages on %s, %d pins of other nets kept free" \
    [llength $nets] [llength $windows] [expr { [llength $obstructions] - [dict size $done] }] \
    [join $access_layers {, }] [dict size $done]]
  return $obstructions
}

# Shapes of a net off the clock layers and beyond the reach of its pins
proc shapes_beyond_reach { net } {
  global dbu access_reach clock_layers
  set grow  [expr { int(round($access_reach * $dbu)) }]
  set boxes [pin_boxes $net]
  set found {}
  set items [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set item  [odb::dbWirePathShape]
  $items begin [$net getWire]
  while { [$items getNextPath $path] } {
    while { [$items getNextShape $item] } {
      set shape [$item cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      if { [lindex $layers 0] in $clock_layers && [lindex $layers end] in $clock_layers } {
        continue
      }
      set inside 0
      foreach box $boxes {
        lassign $box xl yl xh yh
        if { max(0, $xl - [$shape xMin], [$shape xMax] - $xh, $yl - [$shape yMin], [$shape yMax] - $yh) <= $grow } {
          set inside 1
          break
        }
      }
      if { !$inside } {
        lappend found [list [$net getName] [join $layers -] \
          [expr { [$shape xMin] / double($dbu) }] [expr { [$shape yMin] / double($dbu) }] \
          [expr { [$shape xMax] / double($dbu) }] [expr { [$shape yMax] / double($dbu) }]]
      }
    }
  }
  return $found
}

# Nets are split into groups in which no two nets have pins closer than
# two windows and a gap, so that the windows of one group never meet those
# of another net. Greedy colouring, most neighbours first.
proc window_groups { nets } {
  global dbu window_reach window_gap
  set reach [expr { int(round((2 * $window_reach + $window_gap) * $dbu)) }]
  set pins {}
  set index 0
  foreach net $nets {
    foreach box [pin_boxes $net] {
      lappend pins [concat $box $index]
    }
    incr index
  }
  set pins [lsort -integer -index 0 $pins]
  set neighbours [lrepeat [llength $nets] {}]
  set count [llength $pins]
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $pins $i] axl ayl axh ayh a
    for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
      lassign [lindex $pins $j] bxl byl bxh byh b
      if { $bxl - $axh >= $reach } {
        break
      }
      if { $a == $b || $byl - $ayh >= $reach || $ayl - $byh >= $reach } {
        continue
      }
      lset neighbours $a [concat [lindex $neighbours $a] $b]
      lset neighbours $b [concat [lindex $neighbours $b] $a]
    }
  }
  set order {}
  for { set a 0 } { $a < [llength $nets] } { incr a } {
    lset neighbours $a [lsort -integer -unique [lindex $neighbours $a]]
    lappend order [list $a [llength [lindex $neighbours $a]]]
  }
  set colour [lrepeat [llength $nets] -1]
  set groups {}
  foreach entry [lsort -integer -decreasing -index 1 $order] {
    set a [lindex $entry 0]
    set taken {}
    foreach b [lindex $neighbours $a] {
      lappend taken [lindex $colour $b]
    }
    set c 0
    while { $c in $taken } {
      incr c
    }
    lset colour $a $c
    while { [llength $groups] <= $c } {
      lappend groups {}
    }
    lset groups $c [concat [lindex $groups $c] [list [lindex $nets $a]]]
  }
  return $groups
}

