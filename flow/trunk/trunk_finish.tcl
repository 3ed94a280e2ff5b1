# ----------------------------------------------------------------------
# trunk_finish.tcl
# Trunk nets given up routed with the other nets
# ----------------------------------------------------------------------

# Environment: TRUNK_IN and TRUNK_OUT databases, TRUNK_LIBS, TRUNK_REPORT,
# TRUNK_PREVIOUS for the report of an earlier finishing session,
# TRUNK_LEFT for the count of markers left, TRUNK_ANTENNAS for the antenna
# report, TRUNK_LAST = 1 in the last session, TRUNK_THREADS. The trunk nets that are routed stay held, and the
# router may move every other net.

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. rules wire_keep.tcl]
source [file join $script_dir trunk_lib.tcl]

set_thread_count $::env(TRUNK_THREADS)
foreach lib $::env(TRUNK_LIBS) {
  read_liberty $lib
}
read_db $::env(TRUNK_IN)
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]

proc marked_nets { report } {
  set handle [open $report]
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
    dict set names [string map {\\ ""} $name] 1
  }
  close $handle
  return $names
}

proc left_count { count } {
  set handle [open $::env(TRUNK_LEFT) w]
  puts $handle $count
  close $handle
}

# Trunk properties cleared
set property [odb::dbIntProperty_find $block clock_trunk_restore]
if { $property != "NULL" } {
  odb::dbProperty_destroy $property
}
set trunk [clock_trunk_nets $block {clk aclk}]
foreach net $trunk {
  foreach name {clock_trunk_done clock_trunk_tries clock_trunk_given_up} {
    set property [odb::dbIntProperty_find $net $name]
    if { $property != "NULL" } {
      odb::dbProperty_destroy $property
    }
  }
}

# A held trunk net with a marker of the last session is routed with the rest.
set released {}
if { [info exists ::env(TRUNK_PREVIOUS)] && $::env(TRUNK_PREVIOUS) ne "" } {
  set marked [marked_nets $::env(TRUNK_PREVIOUS)]
  foreach net $trunk {
    if { [dict exists $marked [string map {\\ ""} [$net getName]]] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      lappend released [$net getName]
    }
  }
  utl::info FLW 9717 "[llength $released] held trunk nets with markers routed with the rest: $released"
}

# Routed trunk held
set held {}
foreach net $trunk {
  if { [$net getWire] != "NULL" } {
    lappend held $net
  }
}
set open {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL"
       && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 } {
    lappend open $net
  }
}
utl::info FLW 9714 "[llength $open] nets to route, [llength $held] trunk nets held: [lmap net [lrange $open 0 9] { $net getName }]"

set markers 0
set report $::env(TRUNK_REPORT)
file delete $report
if { [llength $open] || [llength $released] } {
  wire_keep_hold $held
  detailed_route -output_drc $report -verbose 1 -droute_end_iter 30
  wire_keep_release
  wire_keep_compare
  if { ![file exists $report] } {
    utl::error FLW 9715 "detailed_route wrote no report $report"
  }
  set handle [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  utl::info FLW 9715 "$markers router markers left"
} else {
  # A session with nothing to route leaves an empty marker report, which
  # the next session reads.
  close [open $report w]
  utl::info FLW 9715 "nothing to route, 0 router markers"
}

# Antennas
# A net in violation gets a diode beside each pin that the report names
# and is routed again in the next session. Only the diodes move in the
# legalization, with the padding of the flow, and the fill is placed again.
set antenna_nets [check_antennas -report_file $::env(TRUNK_ANTENNAS)]
utl::info FLW 9716 "antenna violations after the trunk restore: $antenna_nets"
set last [expr { [info exists ::env(TRUNK_LAST)] && $::env(TRUNK_LAST) eq "1" }]
if { $antenna_nets > 0 && $last } {
  utl::warn FLW 9719 "$antenna_nets antenna violations left in the last finishing session"
} elseif { $antenna_nets > 0 } {
  set handle [open $::env(TRUNK_ANTENNAS)]
  set text [read $handle]
  close $handle
  set pins {}
  set net_name {}
  set pin_name {}
  foreach line [split $text \n] {
    if { [regexp {^Net:\s+(\S+)} $line -> net_name] } {
      set pin_name {}
    } elseif { [regexp {^\s+Pin:\s+(\S+)} $line -> pin_name] } {
    } elseif { [regexp {VIOLATED} $line] && $net_name ne {} && $pin_name ne {} } {
      dict set pins $pin_name $net_name
    }
  }
  if { [dict size $pins] == 0 } {
    utl::error FLW 9718 "no pin in violation read from $::env(TRUNK_ANTENNAS)"
  }
  remove_fillers
  set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set diodes {}
  set count 0
  dict for { pin_name net_name } $pins {
    set iterm [$block findITerm $pin_name]
    set net [$block findNet $net_name]
    if { $iterm == "NULL" || $net == "NULL" } {
      utl::error FLW 9718 "pin $pin_name or net $net_name of the antenna report not found"
    }
    incr count
    set diode [odb::dbInst_create $block $diode_master trunk_diode_${count}_[clock seconds]]
    set box [$iterm getBBox]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    foreach diode_pin [$diode getITerms] {
      if { [[$diode_pin getMTerm] getSigType] ni {POWER GROUND} } {
        $diode_pin connect $net
      }
    }
    lappend diodes $diode
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source [file join $script_dir .. rules padding.tcl]
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && $inst ni $diodes } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set_placement_padding -masters [concat $padded sky130_fd_sc_hd__conb_1] -left 0 -right 0
  filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
  global_connect
  utl::info FLW 9719 "[llength $diodes] diodes put beside pins in violation, their nets to route again"
  incr markers [llength $diodes]
}
left_count $markers
write_db $::env(TRUNK_OUT)
