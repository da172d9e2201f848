# Routing layers for placement

# A light capacity reduction while the cells are placed. The heavier one for routing is set just
# before global routing, because the placer reads it too and would swell the cells by it.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
