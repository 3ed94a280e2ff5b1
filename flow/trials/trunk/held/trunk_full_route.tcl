# ----------------------------------------------------------------------
# trunk_full_route.tcl
# Full detailed route with the clock trunk held
# ----------------------------------------------------------------------

# Environment: TRUNK_IN and TRUNK_OUT databases, TRUNK_REPORT and
# TRUNK_MAZE for the router, TRUNK_END_ITERATION for its last pass,
# TRUNK_ROUTE_AGAIN for trunk nets routed again with the rest.

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. .. .. rules wire_keep.tcl]
source [file join $script_dir .. .. .. trunk trunk_lib.tcl]

set ports {clk aclk}

set_thread_count 4
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_db $::env(TRUNK_IN)
set_routing_layers -signal met1-met4 -clock met3-met4

set block [ord::get_db_block]

# Trunk nets whose group route left a marker against another net are
# routed again with the rest.
set trunk [clock_trunk_nets $block $ports]
set again {}
if { [info exists ::env(TRUNK_ROUTE_AGAIN)] } {
  set again $::env(TRUNK_ROUTE_AGAIN)
}
foreach name $again {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 9690 "no net $name to route again"
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# Routed trunk held
set routed {}
set open   {}
foreach net $trunk {
  if { [$net getWire] != "NULL" } {
    lappend routed $net
  } else {
    lappend open $net
  }
}
utl::info FLW 9688 "clock trunk: [llength $trunk] nets, [llength $routed] routed and held, [llength $open] left to the router"
wire_keep_hold $routed

# Routing with the flow's settings
set start [clock seconds]
detailed_route -output_drc $::env(TRUNK_REPORT) -output_maze $::env(TRUNK_MAZE) \
  -droute_end_iter $::env(TRUNK_END_ITERATION) -verbose 1 -drc_report_iter_step 5
utl::info FLW 9689 "full route took [expr { [clock seconds] - $start }] s"

# Release and compare
wire_keep_release
set status [catch { wire_keep_compare } message]
if { $status } {
  puts "trunk_full_route: compare failed: $message"
}

# Trunk property cleanup
foreach net $trunk {
  foreach name {clock_trunk_done clock_trunk_tries} {
    set property [odb::dbIntProperty_find $net $name]
    if { $property != "NULL" } {
      odb::dbProperty_destroy $property
    }
  }
}

write_db $::env(TRUNK_OUT)
if { $status } {
  exit 1
}
