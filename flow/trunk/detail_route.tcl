# ----------------------------------------------------------------------
# detail_route.tcl
# Detailed route of the block with the clock trunk held
# ----------------------------------------------------------------------

utl::set_metrics_stage "detailedroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] .. rules wire_keep.tcl]
source [file join [file dirname [file normalize [info script]]] trunk_lib.tcl]

load_design 5_1_trunk.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Trunk held
set trunk [clock_trunk_nets $block {clk aclk}]
set routed {}
set open   {}
foreach net $trunk {
  foreach name {clock_trunk_done clock_trunk_tries clock_trunk_given_up} {
    set property [odb::dbIntProperty_find $net $name]
    if { $property != "NULL" } {
      odb::dbProperty_destroy $property
    }
  }
  if { [$net getWire] != "NULL" } {
    lappend routed $net
  } else {
    lappend open $net
  }
}
if { [llength $open] } {
  utl::warn FLW 9710 "[llength $open] clock trunk nets left to the full route: [lmap net $open { $net getName }]"
}
utl::info FLW 9711 "clock trunk: [llength $trunk] nets, [llength $routed] held, [llength $open] routed with the rest"
wire_keep_hold $routed

# Routing
erase_non_stage_variables route
set_propagated_clock [all_clocks]

set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

set start [clock seconds]
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log {*}$arguments -verbose 1 -drc_report_iter_step 5
utl::info FLW 9712 "full route took [expr { [clock seconds] - $start }] s"

# Trunk back, shape for shape
wire_keep_release
wire_keep_compare

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 9713 "design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
