# Routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Leave more of Metal2 and Metal3 to pin access, which halves detailed routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
