# M2 and M3 carry the cells' pin access and M3 half of the north pin edge,
# so they keep most room in reserve. M4 to M6 keep less than in the flat
# block, whose M7 the copy gives up to the top.
set_global_routing_layer_adjustment M2 $::env(DDRC_COPY_ADJUST_M2)
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 $::env(DDRC_COPY_ADJUST_M4_M6)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

