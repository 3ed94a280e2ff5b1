# ----------------------------------------------------------------------
# eco_modes.tcl
# Setup timing of the ECO result in one sign-off mode
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

foreach name {ECO_MODE ECO_MODE_ODB ECO_MODE_SPEF ECO_MODE_TSV PDK_ROOT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 9692 "$name is not set"
  }
}
set mode $::env(ECO_MODE)
set tsv  $::env(ECO_MODE_TSV)

# Each mode has a session of its own, since constraints sourced a second
# time add to the first ones.
set constraints_dir [file normalize [file join [file dirname [info script]] .. constraints]]
set mode_sdc [dict create \
  func  {crowberry_acc_func.sdc  crowberry_acc_limits.sdc} \
  shift {crowberry_acc_shift.sdc crowberry_acc_limits.sdc}]
if { ![dict exists $mode_sdc $mode] } {
  utl::error FLW 9693 "ECO_MODE is $mode, not one of [dict keys $mode_sdc]"
}

set lib_dir [file join $::env(PDK_ROOT) sky130A libs.ref]
set libs [list \
  $lib_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $lib_dir/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]
set sdc_files [lmap file [dict get $mode_sdc $mode] { file join $constraints_dir $file }]

foreach path [concat $libs $sdc_files $::env(ECO_MODE_ODB) $::env(ECO_MODE_SPEF)] {
  if { ![file isfile $path] } {
    utl::error FLW 9694 "missing input $path"
  }
}
file delete $tsv

# ----------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------

foreach lib $libs {
  read_liberty $lib
}
read_db $::env(ECO_MODE_ODB)
read_spef $::env(ECO_MODE_SPEF)

# The flow exports ACC_SCAN_EN_FREE, which sign-off never sets. It is
# cleared, so that scan_en is held in func mode as at sign-off.
unset -nocomplain ::env(ACC_SCAN_EN_FREE)
set ::clock_tree_built 1
foreach file $sdc_files {
  source $file
}
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ----------------------------------------------------------------------
# Setup endpoints
# ----------------------------------------------------------------------

# Every constrained endpoint is written, worst first, so that the worst
# endpoints of sign-off can be looked up here even where the two timers
# rank them a little differently.
set slacks {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 10000000 \
                    -endpoint_path_count 1 -sort_by_slack] {
  set name  [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  if { ![dict exists $slacks $name] || $slack < [dict get $slacks $name] } {
    dict set slacks $name $slack
  }
}
if { [dict size $slacks] == 0 } {
  utl::error FLW 9695 "$mode mode: no constrained setup endpoint"
}
set ranked [lsort -real -stride 2 -index 1 $slacks]

set handle [open $tsv.part w]
puts $handle "endpoint\tslack_ns"
foreach { name slack } $ranked {
  puts $handle [format "%s\t%.6f" $name $slack]
}
close $handle
file rename -force $tsv.part $tsv

lassign $ranked worst_end worst_slack
utl::info FLW 9691 [format "%s mode at ss_100C_1v60: worst setup slack %.4f ns at %s, %d endpoints" \
  $mode $worst_slack $worst_end [dict size $slacks]]
