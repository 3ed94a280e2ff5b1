# ----------------------------------------------------------------------
# trunk_group.tcl
# One group of clock trunk nets routed alone
# ----------------------------------------------------------------------

# Environment: TRUNK_IN and TRUNK_OUT databases, TRUNK_LIBS, TRUNK_REPORT
# for the router markers, TRUNK_LEFT for the count of trunk nets still to
# route, TRUNK_THREADS, and TRUNK_MODE: route after global routing, where
# the other nets have only guides, or restore after the ECO, where every
# other net is routed and held. The router keeps special nets, blockages
# and pin access from its first call in a session, so each group gets a
# session.

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. rules wire_keep.tcl]
source [file join $script_dir trunk_lib.tcl]

# Settings
set access_reach  2.0
set window_reach  1.0
set window_gap    0.3
set window_least  0.4
set access_layers {met1 met2}
set clock_layers  {met3 met4}
set end_iteration 30
set ports         {clk aclk}

# A net that keeps markers after group_tries is routed again with windows
# out to wide_reach, still inside the access reach of the rule, since the
# pins of other nets inside a 1 um window left some drivers too little
# room (a met1 short with VSS in the release9 trial).
set group_tries 2
set wide_reach  1.7
set max_tries   4

set_thread_count $::env(TRUNK_THREADS)
foreach lib $::env(TRUNK_LIBS) {
  read_liberty $lib
}
read_db $::env(TRUNK_IN)
set_routing_layers -signal met1-met4 -clock met3-met4

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc tries { net } {
  set property [odb::dbIntProperty_find $net clock_trunk_tries]
  return [expr { $property == "NULL" ? 0 : [$property getValue] }]
}

proc left_count { count } {
  set handle [open $::env(TRUNK_LEFT) w]
  puts $handle $count
  close $handle
}

set restore [expr { $::env(TRUNK_MODE) eq "restore" }]

# In a restore the other nets are held, and a second try met the same
# held wires (trial t6). A net with markers against held data nets
# therefore takes their wires before its second try, and those nets go to
# the finishing route, which holds the trunk. A third try gets the wide
# windows, which took most of the nets that had left a 1 um window through
# its blockages (trial t8).
if { $restore } {
  set max_tries 3
}

# Trunk nets
set trunk [clock_trunk_nets $block $ports]

# The first restore session keeps every trunk net that lies within pin
# access and has no router marker in TRUNK_MARKERS, if given, and takes
# the wires of the rest.
if { $restore && [odb::dbIntProperty_find $block clock_trunk_restore] == "NULL" } {
  odb::dbIntProperty_create $block clock_trunk_restore 1
  set marked {}
  if { [info exists ::env(TRUNK_MARKERS)] && $::env(TRUNK_MARKERS) ne "" } {
    if { ![file isfile $::env(TRUNK_MARKERS)] } {
      utl::error FLW 9705 "no router report $::env(TRUNK_MARKERS)"
    }
    set handle [open $::env(TRUNK_MARKERS)]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
      dict set marked [string map {\\ ""} $name] 1
    }
    close $handle
  }
  set taken 0
  foreach net $trunk {
    if { [$net getWire] != "NULL" && [llength [shapes_beyond_reach $net]] == 0
         && ![dict exists $marked [string map {\\ ""} [$net getName]]] } {
      odb::dbIntProperty_create $net clock_trunk_done 1
    } else {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      incr taken
    }
  }
  utl::info FLW 9709 "clock trunk restore: [expr { [llength $trunk] - $taken }] of [llength $trunk] trunk nets within pin access kept, $taken to route again"
}
set done    {}
set narrow  {}
set wide    {}
foreach net $trunk {
  if { [odb::dbIntProperty_find $net clock_trunk_given_up] != "NULL" } {
    continue
  } elseif { [odb::dbIntProperty_find $net clock_trunk_done] != "NULL" } {
    lappend done $net
  } elseif { [tries $net] < $group_tries } {
    lappend narrow $net
  } else {
    lappend wide $net
  }
}
set pending [concat $narrow $wide]
if { [llength $pending] == 0 } {
  utl::info FLW 9702 "all [llength $trunk] clock trunk nets are routed"
  left_count 0
  exit
}
if { [llength $narrow] } {
  set groups [window_groups $narrow]
} else {
  set window_reach $wide_reach
  set groups [window_groups $wide]
}
set group [lindex $groups 0]
utl::info FLW 9703 [format "clock trunk: %d nets, %d routed, %d to route, group of %d now with %.1f um windows" \
  [llength $trunk] [llength $done] [llength $pending] [llength $group] $window_reach]

# Routed nets held, other nets set aside
set in_group {}
foreach net $group {
  dict set in_group [$net getName] 1
}
set held   {}
set others {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $in_group [$net getName]] } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    lappend held $net
  } else {
    lappend others $net
  }
}
if { [llength $held] } {
  wire_keep_hold $held
}
set guides [set_aside $others]
wire_keep_clear_access $block
bin_instances
set obstructions [block_outside_windows $group]

# Routing
set report $::env(TRUNK_REPORT)
file delete $report
set start [clock seconds]
detailed_route -output_drc $report -verbose 1 -droute_end_iter $end_iteration
utl::info FLW 9704 "group route took [expr { [clock seconds] - $start }] s"
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Router markers
# Markers against the window blockages alone go with the blockages.
set marked {}
set blockers {}
set group_names {}
foreach net $group {
  dict set group_names [string map {\\ ""} [$net getName]] 1
}
if { ![file exists $report] } {
  utl::error FLW 9705 "detailed_route wrote no report $report"
}
set handle [open $report]
set text [read $handle]
close $handle
set violations 0
set window_markers 0
foreach line [split $text \n] {
  if { ![regexp {^\s*srcs:(.*)$} $line -> sources] } {
    continue
  }
  incr violations
  set names [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] { string map {\\ ""} $name }]
  if { [llength $names] < 2 && [regexp {obstruction:} $sources] } {
    incr window_markers
    continue
  }
  foreach name $names {
    dict set marked $name 1
  }
  set raw_names [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] { set name }]
  foreach name $names {
    if { ![dict exists $group_names $name] } {
      continue
    }
    foreach other $names raw $raw_names {
      if { ![dict exists $group_names $other] } {
        dict set blockers $name $raw 1
      }
    }
  }
}
if { $violations != [regexp -all -line {^\s*violation type:} $text] } {
  utl::error FLW 9705 "router markers in $report without their sources"
}

# Judgement
set within   {}
set given_up {}
set retried  {}
set beyond   {}
foreach net $group {
  if { [$net getWire] == "NULL" } {
    utl::error FLW 9706 "clock trunk net [$net getName] has no routing"
  }
  set found [shapes_beyond_reach $net]
  set name  [string map {\\ ""} [$net getName]]
  if { [llength $found] == 0 && ![dict exists $marked $name] } {
    lappend within $net
    continue
  }
  lappend beyond {*}$found
  set property [odb::dbIntProperty_find $net clock_trunk_tries]
  if { $property == "NULL" } {
    set property [odb::dbIntProperty_create $net clock_trunk_tries 0]
  }
  $property setValue [expr { [$property getValue] + 1 }]
  odb::dbWire_destroy [$net getWire]
  if { [$property getValue] >= $max_tries } {
    lappend given_up $net
  } else {
    lappend retried $net
  }
}
foreach shape [lrange $beyond 0 19] {
  puts "  beyond pin access: $shape"
}
set beyond_nets [llength [lsort -unique [lmap shape $beyond { lindex $shape 0 }]]]
set marked_nets 0
foreach net $group {
  if { [dict exists $marked [string map {\\ ""} [$net getName]]] } {
    incr marked_nets
  }
}
utl::info FLW 9707 [format "group of %d: %d nets within pin access, %d shapes beyond it on %d nets, %d router markers (%d against window blockages only) on %d group nets, %d to retry, %d given up" \
  [llength $group] [llength $within] [llength $beyond] $beyond_nets $violations $window_markers $marked_nets \
  [llength $retried] [llength $given_up]]
if { [llength $given_up] } {
  utl::warn FLW 9708 "[llength $given_up] clock trunk nets left to the full route after $max_tries tries: [lmap net $given_up { $net getName }]"
}
foreach net $within {
  odb::dbIntProperty_create $net clock_trunk_done 1
}
foreach net $given_up {
  odb::dbIntProperty_create $net clock_trunk_given_up 1
}

# Held and other nets back
bring_back $others $guides
if { [llength $held] } {
  wire_keep_release
  wire_keep_compare
}

# Held data nets in the way of a net to retry
if { $restore } {
  set trunk_names {}
  foreach net $trunk {
    dict set trunk_names [string map {\\ ""} [$net getName]] 1
  }
  set released {}
  foreach net $retried {
    set name [string map {\\ ""} [$net getName]]
    if { ![dict exists $blockers $name] } {
      continue
    }
    foreach other [dict keys [dict get $blockers $name]] {
      set plain [string map {\\ ""} $other]
      if { [dict exists $trunk_names $plain] || [dict exists $released $plain] } {
        continue
      }
      set data_net [$block findNet $other]
      if { $data_net == "NULL" } {
        set data_net [$block findNet $plain]
      }
      if { $data_net == "NULL" || [$data_net isSpecial] || [$data_net getWire] == "NULL" } {
        continue
      }
      odb::dbWire_destroy [$data_net getWire]
      dict set released $plain 1
    }
  }
  utl::info FLW 9721 "[dict size $released] held data nets with markers against [llength $retried] trunk nets to retry released to the finishing route"
}

left_count [expr { [llength $pending] - [llength $within] - [llength $given_up] }]
write_db $::env(TRUNK_OUT)
