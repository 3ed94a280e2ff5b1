# ----------------------------------------------------------------------
# clock_trim.tcl
# Level trim of the clock trees on extracted parasitics
# ----------------------------------------------------------------------
#
# The planned tree (clock_tree.tcl) gives each level one cell size, so a
# driver with a light load is faster than its neighbours on the same level
# and its registers arrive early. The trim walks each tree from its root
# down and gives every branch, region and leaf driver the slowest clock
# buffer of no greater width that keeps its latest register behind the
# tree's latest arrival at the slow corner. It adds no cell and no cell
# grows out of its place: the resized drivers keep their origins, and their
# nets are routed again by the caller.
#
# Sourced by eco.tcl after the slow corner's parasitics are read. Call
# clock_trim with the root ports; it returns the resized instances.

# Clock buffers from the fastest to the slowest. A driver may take any cell
# after its own in this list whose outline is no wider, so that it keeps
# its origin and no neighbour moves: a clkbuf_16 or clkbuf_8 of a light
# branch can become a delay buffer, a clkbuf_4 only a smaller clkbuf.
set ::trim_sizes {
  sky130_fd_sc_hd__clkbuf_16
  sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_1
  sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s50_1
}
# Trunk stages feed every register alike, and the SRAM clock chains are
# sized for the macro pin; neither is trimmed.
set ::trim_fixed     {clock_trunk_* clock_macro_*}
# Latest arrival that a trimmed subtree may reach, below the tree's latest
set ::trim_guard     0.030
# Smallest gain worth a resize, ns
set ::trim_step      0.015
# Slew limits at the slow corner: a driver of register or macro clock pins
# keeps them within the 150 ps at tt of the clock slew item (about 0.63 of
# the slow figure on these trees, less the spread of the reroute), other
# drivers within 0.40 ns.
set ::trim_sink_slew 0.190
set ::trim_node_slew 0.400

# Output of a cell that drives a clock net, NULL for a clock pin
proc trim_output { inst } {
  if { [[$inst getMaster] isBlock] } {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] eq "CLOCK" } {
      return $iterm
    }
  }
  return NULL
}

# Register and macro clock pins below one clock net, and the trimmable
# drivers on the way, in the order met from the root
proc trim_walk { net depth } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set output [trim_output $inst]
    if { $output == "NULL" } {
      # register or macro clock pin; a buffer with its output open is the
      # tree builder's dummy load and no sink
      set master [$inst getMaster]
      if { [$master isBlock] || [$master isSequential] } {
        lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
      }
      continue
    }
    set below [trim_walk [$output getNet] [expr { $depth + 1 }]]
    dict set ::trim_sinks [$inst getName] $below
    lappend ::trim_order [list $depth $inst]
    lappend sinks {*}$below
  }
  return $sinks
}

proc trim_latest { pins } {
  set latest -1e30
  foreach name $pins {
    set arrival [get_property [sta::find_pin $name] arrival_max_rise]
    if { $arrival > $latest } {
      set latest $arrival
    }
  }
  return $latest
}

proc trim_slew { inst } {
  set worst 0
  foreach iterm [[[trim_output $inst] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max_rise]
    if { $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

proc trim_drives_sinks { inst } {
  foreach iterm [[[trim_output $inst] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![$iterm isOutputSignal] && [trim_output [$iterm getInst]] == "NULL"
         && ([$master isBlock] || [$master isSequential]) } {
      return 1
    }
  }
  return 0
}

# Master of each trimmed driver before its first trim
set ::trim_before {}

proc clock_trim { roots } {
  set block [ord::get_db_block]
  set resized {}
  foreach root $roots {
    set port [$block findBTerm $root]
    if { $port == "NULL" } {
      utl::error FLW 9620 "clock trim: no port $root"
    }
    set ::trim_sinks {}
    set ::trim_order {}
    set all [trim_walk [$port getNet] 0]
    if { [llength $all] == 0 } {
      utl::error FLW 9621 "clock trim: no clock pins below $root"
    }
    set target [trim_latest $all]
    set before_early 1e30
    foreach name $all {
      set before_early [expr { min($before_early, [get_property [sta::find_pin $name] arrival_max_rise]) }]
    }
    set count 0
    foreach entry [lsort -integer -index 0 $::trim_order] {
      set inst [lindex $entry 1]
      set master [[$inst getMaster] getName]
      set index [lsearch -exact $::trim_sizes $master]
      set fixed 0
      foreach pattern $::trim_fixed {
        if { [string match $pattern [$inst getName]] } {
          set fixed 1
        }
      }
      if { $index < 0 || $fixed } {
        continue
      }
      set width [[$inst getMaster] getWidth]
      set slower {}
      foreach cell [lrange $::trim_sizes [expr { $index + 1 }] end] {
        if { [[[ord::get_db] findMaster $cell] getWidth] <= $width } {
          lappend slower $cell
        }
      }
      if { [llength $slower] == 0 } {
        continue
      }
      set sinks [dict get $::trim_sinks [$inst getName]]
      set latest [trim_latest $sinks]
      if { $target - $::trim_guard - $latest < $::trim_step } {
        continue
      }
      set limit [expr { [trim_drives_sinks $inst] ? $::trim_sink_slew : $::trim_node_slew }]
      set limit [expr { max($limit, [trim_slew $inst]) }]
      set sta_inst [sta::find_instance [$inst getName]]
      set chosen $master
      if { ![dict exists $::trim_before [$inst getName]] } {
        dict set ::trim_before [$inst getName] $master
      }
      foreach cell $slower {
        replace_cell $sta_inst [lindex [get_lib_cells */$cell] 0]
        if { [trim_latest $sinks] > $target - $::trim_guard || [trim_slew $inst] > $limit } {
          break
        }
        set chosen $cell
      }
      if { $chosen ne [[$inst getMaster] getName] } {
        replace_cell $sta_inst [lindex [get_lib_cells */$chosen] 0]
      }
      if { $chosen ne $master } {
        lappend resized $inst
        incr count
      }
    }
    set early 1e30
    foreach name $all {
      set early [expr { min($early, [get_property [sta::find_pin $name] arrival_max_rise]) }]
    }
    utl::info FLW 9622 [format "clock trim %s: %d of %d drivers smaller, %d pins, arrival %.3f to %.3f ns before, %.3f to %.3f ns after" \
      $root $count [llength $::trim_order] [llength $all] $before_early $target $early [trim_latest $all]]
  }
  return $resized
}

# ----------------------------------------------------------------------
# Early registers onto later leaves
# ----------------------------------------------------------------------
#
# A register group cut off at the edge of a cluster gets a leaf driver and
# a region driver of two loads each, which the trim cannot slow below
# clkbuf_1. Such registers stay early, and where one sits on a port path
# sign-off's port check measures it against the mean of all registers.
# Each register more than trim_floor before the tree's mean arrival moves
# to the nearest leaf net within trim_reach of it that has the same clock
# gate above it (or none), a driver of clkbuf_4 or more before the trim
# (restored to that size once it takes a register), a sink slew of at
# most trim_move_slew and fewer than trim_move_loads loads, and whose
# registers arrive between the floor plus trim_move_gap and the tree's
# latest arrival less the guard. A leaf or region driver left without loads
# is removed with its net. The caller routes the changed nets again.

set ::trim_floor      0.42
set ::trim_reach      60.0
set ::trim_move_slew  0.180
set ::trim_move_loads 16
set ::trim_move_gap   0.10

proc trim_is_gate { inst } {
  return [string match "*dlclkp*" [[$inst getMaster] getName]]
}

# Leaf nets and sinks below a clock net, each with the clock gate above it
proc move_walk { net gate } {
  set has_sink 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set output [trim_output $inst]
    if { $output == "NULL" } {
      set master [$inst getMaster]
      if { [$master isSequential] && ![$master isBlock] } {
        lappend ::move_sinks [list $iterm $net $gate]
        set has_sink 1
      }
      continue
    }
    move_walk [$output getNet] [expr { [trim_is_gate $inst] ? [$inst getName] : $gate }]
  }
  if { $has_sink } {
    lappend ::move_leaves [list $net $gate]
  }
}

proc trim_pin_name { iterm } {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc trim_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Removes a clock buffer that drives nothing but diodes, then its parent
# if that is left without loads too. The diodes stay, unconnected.
proc trim_prune { net } {
  set count 0
  while { $net != "NULL" } {
    set driver [trim_net_driver $net]
    if { $driver == "NULL" } {
      return $count
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal]
           && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" } {
        lappend loads $iterm
      }
    }
    set inst [$driver getInst]
    if { [llength $loads] > 0 || [lsearch -exact $::trim_sizes [[$inst getMaster] getName]] < 0 } {
      return $count
    }
    set parent NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set parent [$iterm getNet]
      }
    }
    # diodes on the net are left unconnected, for the caller to remove
    utl::info FLW 9626 "clock driver [$inst getName] left without loads, removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr count
    set net $parent
  }
  return $count
}

proc clock_move_early { roots } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved {}
  foreach root $roots {
    set root_moved 0
    set ::move_sinks {}
    set ::move_leaves {}
    move_walk [[$block findBTerm $root] getNet] ""
    set sum 0.0
    set count 0
    set ::trim_sinks {}
    set ::trim_order {}
    foreach name [trim_walk [[$block findBTerm $root] getNet] 0] {
      set arrival [get_property [sta::find_pin $name] arrival_max_rise]
      set sum [expr { $sum + $arrival }]
      incr count
    }
    set mean [expr { $sum / $count }]
    set floor [expr { $mean - $::trim_floor }]
    set latest [trim_latest [trim_walk [[$block findBTerm $root] getNet] 0]]

    # Leaf nets that may take a register
    set takers {}
    foreach leaf $::move_leaves {
      lassign $leaf net gate
      set driver [trim_net_driver $net]
      if { $driver == "NULL" } {
        continue
      }
      set name [[$driver getInst] getName]
      set master [[[$driver getInst] getMaster] getName]
      if { [dict exists $::trim_before $name] } {
        set master [dict get $::trim_before $name]
      }
      set size [lsearch -exact $::trim_sizes $master]
      if { $size < 0 || $size > 2 } {
        continue
      }
      set loads 0
      set early 1e30
      set late -1e30
      set slew 0
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] || [trim_output [$iterm getInst]] != "NULL" } {
          continue
        }
        incr loads
        set pin [sta::find_pin [trim_pin_name $iterm]]
        set arrival [get_property $pin arrival_max_rise]
        set early [expr { min($early, $arrival) }]
        set late [expr { max($late, $arrival) }]
        set slew [expr { max($slew, [get_property $pin slew_max_rise]) }]
      }
      if { $loads >= $::trim_move_loads || $early < $floor + $::trim_move_gap
           || $late > $latest - $::trim_guard || $slew > $::trim_move_slew } {
        continue
      }
      set box [$driver getBBox]
      dict set takers [$net getName] [list $net $gate [$box xCenter] [$box yCenter] $loads]
    }

    set left {}
    foreach sink $::move_sinks {
      lassign $sink iterm net gate
      set arrival [get_property [sta::find_pin [trim_pin_name $iterm]] arrival_max_rise]
      if { $arrival >= $floor } {
        continue
      }
      set box [$iterm getBBox]
      set best {}
      set best_gap 1e30
      dict for { name taker } $takers {
        lassign $taker other other_gate x y loads
        if { $other_gate ne $gate || $other eq $net || $loads >= $::trim_move_loads } {
          continue
        }
        set gap [expr { hypot($x - [$box xCenter], $y - [$box yCenter]) / double($dbu) }]
        if { $gap <= $::trim_reach && $gap < $best_gap } {
          set best $name
          set best_gap $gap
        }
      }
      if { $best eq {} } {
        lappend left [trim_pin_name $iterm]
        continue
      }
      set taker [dict get $takers $best]
      set other [lindex $taker 0]
      $iterm disconnect
      $iterm connect $other
      dict set takers $best [lreplace $taker 4 4 [expr { [lindex $taker 4] + 1 }]]
      lappend moved [list [trim_pin_name $iterm] [$net getName] $best $best_gap]
      incr root_moved
      dict set ::move_old $net 1
    }
    utl::info FLW 9625 [format "clock %s: mean %.3f ns, %d registers before %.3f ns moved to later leaves, %d left where they were" \
      $root $mean $root_moved $floor [llength $left]]
    foreach name $left {
      utl::info FLW 9627 "no later leaf within $::trim_reach um of $name"
    }
  }
  # A leaf that takes registers gets back the cell that it had before the
  # trim: its extracted wire does not yet hold the new loads, and with four
  # more registers a leaf trimmed to clkbuf_1 gave 196 ps at tt (run
  # release5). The next round trims it again on its routed wire.
  set restored 0
  foreach move $moved {
    set net [$block findNet [lindex $move 2]]
    set driver [[trim_net_driver $net] getInst]
    set name [$driver getName]
    if { [dict exists $::trim_before $name]
         && [[$driver getMaster] getName] ne [dict get $::trim_before $name] } {
      replace_cell [sta::find_instance $name] [lindex [get_lib_cells */[dict get $::trim_before $name]] 0]
      incr restored
    }
  }
  utl::info FLW 9629 "$restored leaf drivers that took registers restored to their size before the trim"
  set removed 0
  if { [info exists ::move_old] } {
    foreach net [dict keys $::move_old] {
      incr removed [trim_prune $net]
    }
    unset ::move_old
  }
  utl::info FLW 9628 "[llength $moved] registers moved, $removed clock drivers removed"
  return $moved
}
