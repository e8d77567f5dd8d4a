# ===========================================================================
# global_route.tcl : routing resources before global routing
# ===========================================================================

source $::env(FLOW_DIR)/padding.tcl

# Lower layers lose more room to pin access and the placer does not read
# these, since they are set after placement.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_global_routing_layer_adjustment met5 0.10
set_routing_layers -signal met1-met5 -clock met3-met5
