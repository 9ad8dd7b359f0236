# ------------------------------------------------------------------
# pre_global_route.tcl
# Routing layers and capacity adjustments
# ------------------------------------------------------------------

# Clocks take met4 and met5, whose capacitance per um is the lowest
set_routing_layers -signal met1-met5 -clock met4-met5

# The 60 um gaps in the middle macro row carry every wire between the
# north and south bands and face the port pins of H0, H1 and P. The
# vertical layers there overflowed with any cut at all, so only met1 is
# held back for pin access in the rows.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.0
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
set_global_routing_layer_adjustment met5 0.0
