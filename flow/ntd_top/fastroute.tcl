# The global router keeps a quarter of every layer's tracks in reserve. Over the lanes
# it also counts only about 3 of the 9 M6 tracks in each gcell of a reserved band as
# free and no M7 track above the lanes' M6 obstructions, so with the reserve on M6 and
# M7 it sent the result and job hops round the lane row through the strips north and
# south of it, on M2 and M4. M6 and M7 carry a tenth of the demand of the lower
# layers, so they keep every track.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 0.25
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) 0.0
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
