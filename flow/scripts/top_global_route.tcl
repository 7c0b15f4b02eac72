# Layers for global routing of ptc_top
# The global router closes the top routing layer over a macro whose own
# obstructions end one layer below it, so with M7 on top no net of ptc_top
# could run over a partition. M8 is opened here with no capacity at all, which
# keeps M7 open over the partitions and puts no signal on M8. Detailed
# routing stops at M7 again.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment M8 1.0

# The platform's 25% reserve leaves two tracks where the partitions' east pins
# meet the walk stations, which overflowed. Overall use is near 15%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
