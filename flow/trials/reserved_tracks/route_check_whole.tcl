# ----------------------------------------------------------------------
# route_check_whole.tcl
# The route check with whole-width keep-outs, trial
# ----------------------------------------------------------------------

# Trial copy of flow/trunk/route_check.tcl with the keep-outs of
# reserved_access_whole.tcl. Run as the stage check_route, with its
# environment and TRIAL_START (um past the face where a keep-out begins),
# on a copy of a post-route database, e.g. release14's 5_7_macro_outputs.odb.

# Environment: TRUNK_IN and TRUNK_OUT databases, TRUNK_LIBS, TRUNK_REPORT
# for the router markers, TRUNK_ANTENNAS for the antenna report and
# TRUNK_THREADS.

set_thread_count $::env(TRUNK_THREADS)
foreach lib $::env(TRUNK_LIBS) {
  read_liberty $lib
}
source [file join [file dirname [file normalize [info script]]] reserved_access_whole.tcl]
read_db $::env(TRUNK_IN)
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]

# A session of the trunk stages sees the nets that it holds only as special
# shapes. In run release12 sign-off's routing check found 13 met3 spacing
# misses between trunk nets routed in different restore sessions, which no
# session had marked. One more route with every net regular checks each
# rule on the whole layout and repairs what it finds.
# The same route takes the nets with met4 on reserved track openings that
# no pin needs, with those openings closed.
set report $::env(TRUNK_REPORT)
file delete $report
set start [clock seconds]
set closed [reserved_access_close $block]
detailed_route -output_drc $report -verbose 1 -droute_end_iter 30
reserved_access_open $block $closed
utl::info FLW 9722 "route check took [expr { [clock seconds] - $start }] s"

if { ![file exists $report] } {
  utl::error FLW 9723 "detailed_route wrote no report $report"
}
set handle [open $report]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if { $markers > 0 } {
  utl::error FLW 9723 "$markers router markers left after the route check, see $report"
}

set antenna_nets [check_antennas -report_file $::env(TRUNK_ANTENNAS)]
if { $antenna_nets > 0 } {
  utl::error FLW 9724 "$antenna_nets nets in antenna violation after the route check, see $::env(TRUNK_ANTENNAS)"
}
utl::info FLW 9722 "route check: 0 router markers, 0 antenna violations"
write_db $::env(TRUNK_OUT)
