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

# INCREMENTAL ROUTES MAY END CONGESTED
# The stage's incremental routes after its repairs run without
# -allow_congestion, and one that ends with overflow stops the flow
# (GRT-0116). On r47 (d33240b at 8 threads) the main global route ended with
# no overflow, repair_design then added 97 buffers, the legalizer moved a
# cell by 214 um, and the incremental route ended with overflow of 1 in a few
# gcells at the west end of the channel between band2 and band3, where the
# band column's channel ports enter it. The same flow at 4 threads (trial
# e59) had passed. Each incremental end here allows congestion, as the main
# route and flow/post_global_route.tcl's do; the guides that the router marks
# congested are unmarked before detailed routing (flow/post_global_route.tcl,
# flow/congested_guides.tcl), and the detailed router settles the overflow.
if {[info commands ::jbd_grt_global_route] eq ""} {
  rename ::global_route ::jbd_grt_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::jbd_grt_global_route {*}$args
  }
}

# SETUP REPAIR ONLY AT GLOBAL ROUTE
# The global router's estimate reads the clock tree late and unevenly: on r39
# it put the CLK registers 0.552 ns later than sign-off's extraction (sd
# 0.074 ns), while the tree stage reads them within 0.02 ns on average. On
# r41 the stage's hold repair then found 570 endpoints (-1.342 ns at worst),
# and the stage's database held 847 cells named hold*, against 134 on the
# tree stage's. One of them, hold9817 (0.76 ns), sat on the drain's
# read_request ahead of band0's write data, where sign-off read -1.052 ns,
# and every hold check through it had 1.49 ns of slack on sign-off's
# extraction (func mode, slow corner; 0.8 ns without the cell; the fast
# corner was not read). The stage's repair here takes
# setup only. Hold is repaired after the tree stage (flow/post_cts.tcl) on
# the placement estimate, and after routing on the extracted routes, at the
# slow and fast corners, by every round of flow/eco_route.tcl.
proc ::repair_timing_helper {args} {
  set additional_args {-setup}
  append_env_var additional_args SETUP_SLACK_MARGIN -setup_margin 1
  append_env_var additional_args SETUP_MOVE_SEQUENCE -sequence 1
  append_env_var additional_args TNS_END_PERCENT -repair_tns 1
  append_env_var additional_args SKIP_PIN_SWAP -skip_pin_swap 0
  append_env_var additional_args SKIP_GATE_CLONING -skip_gate_cloning 0
  append_env_var additional_args SKIP_BUFFER_REMOVAL -skip_buffer_removal 0
  append_env_var additional_args SKIP_LAST_GASP -skip_last_gasp 0
  append_env_var additional_args SKIP_VT_SWAP -skip_vt_swap 0
  append_env_var additional_args SKIP_CRIT_VT_SWAP -skip_crit_vt_swap 0
  append_env_var additional_args MATCH_CELL_FOOTPRINT -match_cell_footprint 0
  lappend additional_args {*}$args -verbose
  puts "global_route: setup repair only (flow/global_route.tcl)"
  log_cmd repair_timing {*}$additional_args
}
