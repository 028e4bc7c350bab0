# Horizontal capacity runs out first, and over the FIFO macros M6 is the only horizontal layer, so the upper
# layers are derated less than the platform's flat 0.25. M2 keeps that derate for pin access.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.1
set_global_routing_layer_adjustment M7 0.1
