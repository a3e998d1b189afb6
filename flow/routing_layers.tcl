# ROUTING LAYERS
# Signals use Metal2 to TopMetal1. TopMetal2 is left to the chip.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# LAYER ADJUSTMENTS
# Metal2 and Metal3 lose most capacity to pin access and the Metal1 rails'
# vias. Derating them steers global routes upward and keeps detailed routing
# short.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
