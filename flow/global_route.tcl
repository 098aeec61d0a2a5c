# The floorplan set a quarter of every layer aside, which the placer reads
# too. The router takes its own adjustments here.
# The lower layers keep a fifth of their tracks for pin access. M5 to M7
# lose their strap tracks already, so a tenth is held back there.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5-M7 0.10
