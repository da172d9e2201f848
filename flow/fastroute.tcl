# Routing layers

# Keep the capacity reduction light on every layer. The heavier reductions that ease detailed routing
# elsewhere (0.65 on Metal2, 0.5 on Metal3) left thousands of overflowing edges here, where nearly all
# logic shares the central channel, and this router then closed the light setting without violations.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
