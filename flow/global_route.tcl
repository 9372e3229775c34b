# LAYER ADJUSTMENTS
# Metal2 carries most pin access, so global routing leaves two thirds of it
# free and sends long wires up to Metal3 to Metal5. The placer keeps the flat
# adjustment of the floorplan stage, so cells are not inflated by these.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
