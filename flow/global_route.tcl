# LAYER ADJUSTMENTS
# A flat 0.3 on Metal2 to Metal5, as at the floorplan. A trial with 0.65 on
# Metal2 and 0.5 on Metal3 left more overflow in the core (31,342 against
# 25,693 after three iterations on the same database).
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# CHANNEL PORTS
# Repair and the clock tree add nets after placement. Those that would cross a
# macro get their channel port buffers too, which are then legalized.
source $::env(JBD_ROOT)/flow/channel_ports.tcl
detailed_placement
check_placement
