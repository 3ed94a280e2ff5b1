# ----------------------------------------------------------------------
# trunk_group.tcl
# One group of clock trunk nets routed alone
# ----------------------------------------------------------------------

# Environment: TRUNK_IN and TRUNK_OUT databases, TRUNK_REPORT for the
# router markers, TRUNK_LEFT for the count of trunk nets still to route.

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. .. .. rules wire_keep.tcl]
source [file join $script_dir .. .. .. trunk trunk_lib.tcl]

# Settings
set access_reach  2.0
set window_reach  1.0
set window_gap    0.3
set window_least  0.4
set access_layers {met1 met2}
set clock_layers  {met3 met4}
set max_tries     2
set end_iteration 30
set ports         {clk aclk}

set_thread_count 4
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_db $::env(TRUNK_IN)
set_routing_layers -signal met1-met4 -clock met3-met4

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Trunk nets
set trunk [clock_trunk_nets $block $ports]
set done    {}
set pending {}
foreach net $trunk {
  if { [odb::dbIntProperty_find $net clock_trunk_done] != "NULL" } {
    lappend done $net
  } else {
    lappend pending $net
  }
}
if { [llength $pending] == 0 } {
  utl::info FLW 9686 "all [llength $trunk] clock trunk nets are routed"
  set handle [open $::env(TRUNK_LEFT) w]
  puts $handle 0
  close $handle
  exit
}
set groups [window_groups $pending]
set group  [lindex $groups 0]
utl::info FLW 9685 [format "clock trunk: %d nets, %d routed, %d to route in %d groups, group of %d now" \
  [llength $trunk] [llength $done] [llength $pending] [llength $groups] [llength $group]]

# Hold of the routed trunk
if { [llength $done] } {
  wire_keep_hold $done
}

# Other nets set aside
set in_group {}
foreach net $group {
  dict set in_group [$net getName] 1
}
set others {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && ![dict exists $in_group [$net getName]] } {
    lappend others $net
  }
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
utl::info FLW 9687 "group route took [expr { [clock seconds] - $start }] s"
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Router markers
set violations 0
set marked {}
if { [file exists $report] } {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set violations [regexp -all -line {^\s*violation type:} $text]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    dict set marked [string map {\\ ""} $name] 1
  }
}

# Judgement
set within   {}
set given_up {}
set retried  {}
set beyond   {}
foreach net $group {
  if { [$net getWire] == "NULL" } {
    utl::error FLW 9682 "clock trunk net [$net getName] has no routing"
  }
  set found [shapes_beyond_reach $net]
  set name  [string map {\\ ""} [$net getName]]
  if { [llength $found] == 0 && ![dict exists $marked $name] } {
    lappend within $net
    continue
  }
  lappend beyond {*}$found
  set tries [odb::dbIntProperty_find $net clock_trunk_tries]
  if { $tries == "NULL" } {
    set tries [odb::dbIntProperty_create $net clock_trunk_tries 0]
  }
  $tries setValue [expr { [$tries getValue] + 1 }]
  if { [$tries getValue] >= $max_tries } {
    lappend given_up $net
  } else {
    lappend retried $net
    odb::dbWire_destroy [$net getWire]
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
utl::info FLW 9683 [format "group of %d: %d nets within pin access, %d shapes beyond it on %d nets, %d router markers on %d group nets, %d to retry, %d kept as they are" \
  [llength $group] [llength $within] [llength $beyond] $beyond_nets $violations $marked_nets \
  [llength $retried] [llength $given_up]]
if { [llength $given_up] } {
  utl::warn FLW 9684 "[llength $given_up] clock trunk nets kept beyond pin access or with markers after $max_tries tries: [lmap net $given_up { $net getName }]"
}
foreach net [concat $within $given_up] {
  odb::dbIntProperty_create $net clock_trunk_done 1
}

# Other nets and held trunk back
bring_back $others $guides
if { [llength $done] } {
  wire_keep_release
  wire_keep_compare
}

set handle [open $::env(TRUNK_LEFT) w]
puts $handle [expr { [llength $pending] - [llength $within] - [llength $given_up] }]
close $handle

write_db $::env(TRUNK_OUT)
