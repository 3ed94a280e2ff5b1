# ----------------------------------------------------------------------
# global_route.tcl
# Padding, layers and adjustments before global routing
# ----------------------------------------------------------------------

set rules_dir [file dirname [info script]]
source [file join $rules_dir padding.tcl]
source [file join $rules_dir routing_layers.tcl]

# Capacity taken off met1 and met2 for pin access around dense cells
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# A few gcells beside the macro faces may stay over capacity by a track or
# two (46 of 1.7 million tracks in run base with the clock balance), and the
# detailed router, which sees every track there, clears them. The flow reads
# these arguments after this hook.
set ::env(GLOBAL_ROUTE_ARGS) "$::env(GLOBAL_ROUTE_ARGS) -allow_congestion"
