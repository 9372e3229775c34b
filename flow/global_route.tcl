# LAYER ADJUSTMENTS
# A flat 0.3 on Metal2 to Metal5, as at the floorplan. A trial with 0.65 on
# Metal2 and 0.5 on Metal3 left more overflow in the core (31,342 against
# 25,693 after three iterations on the same database).
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# MACRO AREAS ON METAL4
# The kit's Metal4 obstructions, restored after the grid, leave the VDD!,
# VDDARRAY! and VSS! pins free, and the global router does not count those
# pins as blockages: its Metal4 resources were 1,176,733 against 1,155,718 on
# Metal2, and it ran nets on Metal4 into the macros to turn to Metal5 there.
# The detailed router then shorted them to the supply pins (about 50 shorts at
# the pin edges that 20 iterations did not clear; closing Metal4 for detailed
# routing alone did not change that, since the guides stayed inside). Metal4
# is closed over the whole of every macro here, so that both routers see it.
set metal4 [[ord::get_db_tech] findLayer Metal4]
set closed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbObstruction_create [ord::get_db_block] $metal4 \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr closed
}
if {$closed != 11} {
  error "global_route: Metal4 closed over $closed macros, 11 expected"
}
puts "global_route: Metal4 closed over $closed macros"

# MACRO EDGE ROWS
# A row of gcells that straddles a macro's lower or upper edge can lie mostly
# inside the macro (6.5 of 7.2 um at the gray column's pin edges). The global
# router joined the Metal2 pins there by stacks to Metal5 along that row, and
# the detailed router put the stacks and turns on the part inside the macro,
# over its Metal4 supply pins (72 shorts with Metal4 closed above). Metal5 is
# closed over that part of the row, so that stacks and turns stay outside the
# macro. The gcells are 7.2 um from the die's origin, which the stage checks
# after routing.
#
# The closure also takes the next two rows of gcells inside each edge. With
# only the straddling row closed (r15), the global router still ran Metal5
# along the first row inside a pin edge, and the detailed router joined such
# a run to the wires outside by a short Metal4 piece through the macro's
# edge: 18 markers on two nets after routing, 34 on four after the post-route
# repair, all Metal4 pieces 2 to 6 um inside the gray3, band1 and band2 pin
# edges, none on a guide.
set gcell [ord::microns_to_dbu 7.2]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set strips 0
set inner_rows 2
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set lower [$box yMin]
  set upper [$box yMax]
  set lower_row_top [expr {($lower / $gcell + 1 + $inner_rows) * $gcell}]
  set upper_row_bottom [expr {($upper / $gcell - $inner_rows) * $gcell}]
  if {$lower_row_top > $lower} {
    odb::dbObstruction_create [ord::get_db_block] $metal5 \
      [$box xMin] $lower [$box xMax] $lower_row_top
    incr strips
  }
  if {$upper_row_bottom < $upper} {
    odb::dbObstruction_create [ord::get_db_block] $metal5 \
      [$box xMin] $upper_row_bottom [$box xMax] $upper
    incr strips
  }
}
puts "global_route: Metal5 closed in $strips macro edge rows"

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
