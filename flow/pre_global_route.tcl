# Metal2 and Metal3 carry the pin access and are left emptiest.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
foreach layer {Metal4 Metal5 TopMetal1} {
  set_global_routing_layer_adjustment $layer 0.15
}

# clock nets above the pin-access layers, where the tree builder allows it
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-Metal5
