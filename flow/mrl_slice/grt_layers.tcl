# LAYER ADJUSTMENTS
# The full1 trial's first detailed-route pass left 1,512 of its 3,436 markers
# on M2 and 981 on M3, beside the pin channels' cells, while global routing
# used under a quarter of either. Holding back more of M2 and M3 moves the
# longer wires up and leaves those layers to pin access.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M6 0.25
