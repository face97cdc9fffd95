# Routing layers and the global router's reserve on each

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The link buses cross the spine's cut at the northern partitions' top edge on
# M3, M5 and M7 at about 75% of the tracks. With the platform's 25% reserve on
# every layer the router turned them aside into the strip's corners, where long
# detours on M2 and M3 cost up to 190 ps, and at 15% on M3 and 10% above the
# cut still stood one track over on 30 gcell edges. M5 to M7 reach no cell pin
# and keep 5%, M3 and M4 keep 10%, and M2, through which the cells' M1 pins are
# reached, keeps the platform's 25%.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M4 0.10
set_global_routing_layer_adjustment M5-M7 0.05
