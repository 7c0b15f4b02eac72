# Routing capacity for global route
# East-west traffic passes under the SRAM row through a band of 12 um, where M2
# and M4 are the only horizontal layers below M6. With the platform's 0.25 on
# every layer that band overflowed, so the upper layers give up less.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
