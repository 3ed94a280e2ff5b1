# ----------------------------------------------------------------------
# clock_trim.tcl
# Level trim of the clock trees on extracted parasitics
# ----------------------------------------------------------------------
#
# The planned tree (clock_tree.tcl) gives each level one cell size, so a
# driver with a light load is faster than its neighbours on the same level
# and its registers arrive early. The trim walks each tree from its root
# down and gives every branch, region and leaf driver the smallest clock
# buffer that keeps its latest register behind the tree's latest arrival
# at the slow corner. It adds no cell and only makes drivers smaller, so no
# cell grows out of its place: the resized drivers keep their origins, and
# their nets are routed again by the caller.
#
# Sourced by eco.tcl after the slow corner's parasitics are read. Call
# clock_trim with the root ports; it returns the resized instances.

set ::trim_sizes {
  sky130_fd_sc_hd__clkbuf_1
  sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_16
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
# the slow figure on these trees), other drivers within 0.40 ns.
set ::trim_sink_slew 0.210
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
      if { $index <= 0 || $fixed } {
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
      for { set smaller [expr { $index - 1 }] } { $smaller >= 0 } { incr smaller -1 } {
        set cell [lindex $::trim_sizes $smaller]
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
