# ---------------------------------------------------------------------------
# route_setup.tcl    Routing layers and capacity for global routing
# ---------------------------------------------------------------------------

# Metal2 holds most pin access and Metal3 the short hops between rows, so
# both give up more capacity than the layers above. The clock trunk and the
# upper levels of the trees keep to Metal4 and Metal5.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.10
