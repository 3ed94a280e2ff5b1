# ----------------------------------------------------------------------
# post_global_route.tcl
# Antenna repair, clock trunk guides and the clock layer check
# ----------------------------------------------------------------------

set rules_dir [file dirname [info script]]
source [file join $rules_dir antennas.tcl]
source [file join $rules_dir clock_trunk_guides.tcl]
source [file join $rules_dir clock_guides.tcl]
