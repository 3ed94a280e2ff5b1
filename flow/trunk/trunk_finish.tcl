# ----------------------------------------------------------------------
# trunk_finish.tcl
# Trunk nets given up routed with the rest held
# ----------------------------------------------------------------------

# Environment: TRUNK_IN and TRUNK_OUT databases, TRUNK_LIBS, TRUNK_REPORT,
# TRUNK_ANTENNAS for the antenna report, TRUNK_THREADS.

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

# Trunk properties cleared
set property [odb::dbIntProperty_find $block clock_trunk_restore]
if { $property != "NULL" } {
  odb::dbProperty_destroy $property
}
foreach net [clock_trunk_nets $block {clk aclk}] {
  foreach name {clock_trunk_done clock_trunk_tries clock_trunk_given_up} {
    set property [odb::dbIntProperty_find $net $name]
    if { $property != "NULL" } {
      odb::dbProperty_destroy $property
    }
  }
}

# Unrouted nets routed, the rest held
set held {}
set open {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    lappend held $net
  } else {
    lappend open $net
  }
}
utl::info FLW 9714 "[llength $open] nets to route with [llength $held] held: [lmap net [lrange $open 0 9] { $net getName }]"
if { [llength $open] } {
  wire_keep_hold $held
  set report $::env(TRUNK_REPORT)
  file delete $report
  detailed_route -output_drc $report -verbose 1 -droute_end_iter 30
  wire_keep_release
  wire_keep_compare
  if { ![file exists $report] } {
    utl::error FLW 9715 "detailed_route wrote no report $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set markers [regexp -all -line {^\s*violation type:} $text]

  # A net routed here that keeps a marker loses its wire again, so that
  # the next router, which may move the other nets, takes it.
  set marked {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    dict set marked [string map {\\ ""} $name] 1
  }
  set dropped {}
  foreach net $open {
    if { [dict exists $marked [string map {\\ ""} [$net getName]]] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      lappend dropped [$net getName]
    }
  }
  if { $markers > 0 } {
    utl::warn FLW 9715 "$markers router markers left, wires of [llength $dropped] nets routed here removed again: $dropped"
  }
}

set antenna_nets [check_antennas -report_file $::env(TRUNK_ANTENNAS)]
utl::info FLW 9716 "antenna violations after the trunk restore: $antenna_nets"
write_db $::env(TRUNK_OUT)
