# Routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve more of Metal2 and Metal3, which the pins of the cells crowd. At
# 0.65 on Metal2 the corners where the channels meet the spine stayed over
# capacity after global routing.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
