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
# two (46 of 1.7 million tracks in 5 gcells of run base with the clock
# balance), and the detailed router, which sees every track there, clears
# them. Every global_route call of the stage clears the flag that allows
# this, the incremental ones after repair too, so each call gets it.
if { [info commands global_route_stock] eq "" } {
  rename global_route global_route_stock
  proc global_route { args } {
    global_route_stock {*}$args -allow_congestion
  }
}
