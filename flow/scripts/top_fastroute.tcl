# Top global routing layers

# M2 to M6 keep the platform's margin of a quarter. M7 carries the long
# straight runs over the handlers, where the router needs little margin,
# and it is the only signal layer there, so it keeps a tenth.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M6 0.25
set_global_routing_layer_adjustment M7 0.10
