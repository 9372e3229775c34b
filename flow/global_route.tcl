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

# CLOCK NET RULES
# The tree builder gives its nets a non-default rule. On a congested clock net
# the global router drops that rule one net at a time, each after a full round
# of 30 congestion iterations (GRT-0273), so the rules are dropped here.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "global_route: non-default rule dropped on $ndr_nets nets"
