# ----------------------------------------------------------------------
# crowberry_acc_func.sdc
# Functional mode constraints of crowberry_acc
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk  -period 13.333 [get_ports clk]
create_clock -name aclk -period 26.666 -waveform {0 13.333} [get_ports aclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# aclk is clk divided by two outside the block, so the crossings are timed
# as synchronous paths. Integration must hold the skew between the clk and
# aclk ports within 0.15 ns, which is added here in both directions.
set_clock_uncertainty -from clk  -to aclk -setup 0.55
set_clock_uncertainty -from clk  -to aclk -hold  0.20
set_clock_uncertainty -from aclk -to clk  -setup 0.55
set_clock_uncertainty -from aclk -to clk  -hold  0.20

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Test mode off, so the resets pass their synchronizers.
set_case_analysis 0 [get_ports scan_mode]

# The flow leaves scan_en free, so that the shift paths get hold repair.
if {![info exists ::env(ACC_SCAN_EN_FREE)]} {
  # No shift in func mode.
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, which is used at every corner.
set sram_cell [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.90 -cell_delay $sram_cell
set_timing_derate -late  1.10 -cell_delay $sram_cell

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock  [at_mean_arrival aclk]

# Pixel inputs, west edge
set pixel_inputs [get_ports {pix_valid pix_line_start pix_data[*]}]
set_input_delay {*}$core_clock -max 6.0 $pixel_inputs
set_input_delay {*}$core_clock -min 0.0 $pixel_inputs

# Flag outputs, east edge
set flag_outputs [get_ports {flag_valid flag_line_start flag_data[*]}]
set_output_delay {*}$core_clock -max 5.3 $flag_outputs
set_output_delay {*}$core_clock -min 0.0 $flag_outputs

# AXI4-Lite slave, north edge
set axi_inputs  [get_ports -filter "direction == input"  s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$axi_clock -max 12.0 $axi_inputs
set_input_delay  {*}$axi_clock -min  0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 12.0 $axi_outputs
set_output_delay {*}$axi_clock -min  0.0 $axi_outputs

# Scan chains, south edge
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_clock -max 6.0 $core_scan_in
set_input_delay  {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 5.3 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay  {*}$axi_clock  -max 6.0 [get_ports {scan_in[8]}]
set_input_delay  {*}$axi_clock  -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$axi_clock  -max 5.3 [get_ports {scan_out[8]}]
set_output_delay {*}$axi_clock  -min 0.0 [get_ports {scan_out[8]}]

# Scan enable, which only the flow times
set_input_delay  {*}$core_clock -max 6.0 [get_ports scan_en]
set_input_delay  {*}$core_clock -min 0.0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# Both resets are asynchronous and enter two-flop synchronizers only. The
# bound keeps the spread of one reset over its synchronizers under half a
# clk period. Their input delay is taken from the clock edge at the port,
# not from the mean clock arrival, which would add the tree's insertion
# delay to the bound.
set_input_delay 0.0 -clock clk  [get_ports rst_n]
set_input_delay 0.0 -clock aclk [get_ports aresetn]
set resets [get_ports {rst_n aresetn}]
set_max_delay 5.0 -ignore_clock_latency -from $resets
# An asynchronous input has no hold requirement.
set_false_path -hold -from $resets
