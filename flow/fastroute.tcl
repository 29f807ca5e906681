# Global route layers and capacity

# Derate the horizontal layers less
# Detailed routing finished clean where the stock quarter left over a thousand overflowing
# edges, all on M2, M4 and M6 along the channel pins.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.2
set_global_routing_layer_adjustment M2 0.1
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M6 0.1
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
