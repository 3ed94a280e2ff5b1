# ----------------------------------------------------------------------
# scan_stitch.tcl
# Stitch the scan chains by placed location
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {![llength $flops]} {
  utl::error FLW 911 "scan_stitch: no scan flip-flops"
}

# With all pins placed beforehand, the flow skips this placement, and the
# chains need locations.
if {![[lindex $flops 0] isPlaced]} {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# The input port behind a net, through buffers, inverters and clock gates
proc port_behind {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {__(clk)?(buf|inv|dlygate|dlybuf)} $master]} {
      set input [$inst findITerm A]
    } else {
      break
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------
# Chain units
# ----------------------------------------------------------------------

# A reset synchronizer's first stage is always followed by its second, so
# that no chain ends on it and its output feeds that one flop only.
set follower [dict create]
foreach inst $flops {
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    continue
  }
  if {[port_behind $data] ni {rst_n aresetn}} {
    continue
  }
  set next {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] in $flops} {
      lappend next [$iterm getInst]
    }
  }
  if {[llength $next] != 1} {
    utl::error FLW 912 "scan_stitch: synchronizer stage [$inst getName] feeds [llength $next] flip-flops"
  }
  dict set follower $inst [lindex $next 0]
}
set second_stages [dict values $follower]

set units [dict create clk {} aclk {}]
foreach inst $flops {
  if {$inst in $second_stages} {
    continue
  }
  set root [port_behind [[$inst findITerm CLK] getNet]]
  if {![dict exists $units $root]} {
    utl::error FLW 913 "scan_stitch: [$inst getName] is clocked from '$root'"
  }
  set members [list $inst]
  if {[dict exists $follower $inst]} {
    lappend members [dict get $follower $inst]
  }
  dict lappend units $root [list {*}[centre [lindex $members end]] $members]
}

# ----------------------------------------------------------------------
# Partition and order
# ----------------------------------------------------------------------

# Cut a domain west to east into groups of equal flop count.
proc partition {units count} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set groups {}
  set group {}
  set filled 0
  foreach unit [lsort -integer -index 0 $units] {
    lappend group $unit
    incr filled [llength [lindex $unit 2]]
    if {$filled >= $total * ([llength $groups] + 1) / $count && [llength $groups] < $count - 1} {
      lappend groups $group
      set group {}
    }
  }
  lappend groups $group
  return $groups
}

# Greedy nearest-neighbour walk from the unit nearest the chain's input,
# with a bin grid so that each step looks at nearby units only.
proc nearest_order {units origin} {
  # 20 um bins in database units
  set bin 20000
  set grid [dict create]
  set index 0
  foreach unit $units {
    lassign $unit x y
    dict lappend grid "[expr {$x / $bin}],[expr {$y / $bin}]" $index
    incr index
  }
  lassign $origin ox oy
  set start [lindex $units 0]
  foreach unit $units {
    lassign $unit x y
    lassign $start sx sy
    if {abs($x - $ox) + abs($y - $oy) < abs($sx - $ox) + abs($sy - $oy)} {
      set start $unit
    }
  }
  set current [lsearch -exact $units $start]
  set order {}
  set left [llength $units]
  array set used {}
  while {1} {
    set used($current) 1
    incr left -1
    lappend order [lindex $units $current]
    if {!$left} {
      break
    }
    lassign [lindex $units $current] x y
    set column [expr {$x / $bin}]
    set row    [expr {$y / $bin}]
    set best ""
    set best_distance 0
    for {set ring 0} {$best eq "" || $ring * $bin <= $best_distance + $bin} {incr ring} {
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
          if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $grid "$i,$j"]} {
            continue
          }
          foreach candidate [dict get $grid "$i,$j"] {
            if {[info exists used($candidate)]} {
              continue
            }
            lassign [lindex $units $candidate] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
              set best $candidate
              set best_distance $distance
            }
          }
        }
      }
    }
    set current $best
  }
  return $order
}

# A chain starts next to its scan_in pin, or at the south edge below its
# group while the pins are not placed.
proc chain_origin {block chain group} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {[$port getFirstPinPlacementStatus] ne "NONE"} {
    set box [$port getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
  }
  set x 0
  foreach unit $group {
    incr x [lindex $unit 0]
  }
  return [list [expr {$x / max(1, [llength $group])}] [[$block getCoreArea] yMin]]
}

set chains {}
foreach group [partition [dict get $units clk] 8] {
  set origin [chain_origin $block [llength $chains] $group]
  lappend chains [list clk [nearest_order $group $origin]]
}
set group [dict get $units aclk]
lappend chains [list aclk [nearest_order $group [chain_origin $block 8 $group]]]

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "# chain clock scan_in scan_out length, then the flip-flops from scan_in to scan_out"

set port_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set chain 0
foreach entry $chains {
  lassign $entry clock order
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  foreach unit $order {
    lappend members {*}[lindex $unit 2]
  }
  foreach inst $members {
    set shift_in [$inst findITerm SCD]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The port leaves its tie for a buffer of its own beside the last flop.
  # eliminate_dead_logic removes the tie afterwards.
  set port [$block findBTerm "scan_out\[$chain\]"]
  $port disconnect
  set port_net [odb::dbNet_create $block "scan_out_chain_$chain"]
  $port connect $port_net
  set last   [[lindex $members end] getBBox]
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  $buffer setLocation [$last xMin] [$last yMin]
  $buffer setPlacementStatus PLACED

  puts $listing "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
  foreach inst $members {
    puts $listing "  [string map {\\ {}} [$inst getName]]"
  }
  utl::report "scan_stitch: chain $chain on $clock, [llength $members] flip-flops"
  incr chain
}
close $listing

eliminate_dead_logic
