# Routing layers and the global router's reserve on each

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# M5 and M6 reach no cell pin, and over the macros they carry only the wires that
# cross them, so they keep 10% in reserve rather than the 25% of the layers below.
# The platform's 25% left 83 tracks of overflow on M6 at the west edge of the
# header column after the tree; 10% left 5.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M6 0.10
