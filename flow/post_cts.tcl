# ----------------------------------------------------------------------
# post_cts.tcl
# Port budgets against the built tree, then repair
# ----------------------------------------------------------------------

# The port delays count from the mean clock arrival at the registers,
# which exists only now. SDC_FILE is no longer set in this stage.
set ::clock_tree_built 1
source $::env(ACC_SDC_FILE)
estimate_parasitics -placement

# Gated branches are delayed to the free one, and the port budgets are
# then read again at the new mean arrival.
source [file join [file dirname [info script]] clock_balance.tcl]
source $::env(ACC_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
