# ----------------------------------------------------------------------
# post_pdn.tcl
# Supply pins and reserved tracks after the grid
# ----------------------------------------------------------------------

set floorplan_dir [file dirname [info script]]
source [file join $floorplan_dir supply_pins.tcl]
source [file join $floorplan_dir reserved_tracks.tcl]
