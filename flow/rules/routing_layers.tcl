# ----------------------------------------------------------------------
# routing_layers.tcl
# Signal and clock routing layers
# ----------------------------------------------------------------------

# Every clock net, leaf nets included, is kept on met3 and met4. Global
# routing still put single clock segments on met5 whenever met5 was open to
# signals, so met5 is left to the power grid and signals stop at met4 too.
set_routing_layers -signal met1-met4 -clock met3-met4

# Stock adjustment until global routing. The placer reads it too, and the
# heavier set in global_route.tcl inflated cells when given here.
set_global_routing_layer_adjustment met1-met4 0.2
