# ----------------------------------------------------------------------
# post_global_route.tcl
# Antenna repair, then the clock layer check
# ----------------------------------------------------------------------

set rules_dir [file dirname [info script]]
source [file join $rules_dir antennas.tcl]
source [file join $rules_dir clock_guides.tcl]
