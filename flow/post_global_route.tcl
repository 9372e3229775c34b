# GCELL GRID
# The macro edge rows closed before routing assume 7.2 um gcells from the
# die's origin.
set grid [[ord::get_db_block] getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
if {[lindex $grid_y 0] != 0 || [lindex $grid_y 1] - [lindex $grid_y 0] != [ord::microns_to_dbu 7.2]} {
  error "post_global_route: gcell rows start at [lindex $grid_y 0] with pitch [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}], 0 and 7.2 um expected"
}

# SLOW DRIVERS BEFORE DETAILED ROUTING
# Signal pins over 1.2 ns of slew on the global routes get a buf_16
# (flow/slow_drivers.tcl), so that the main detailed route takes them. On
# r19's global routes 219 pins were over 1.2 ns; its post-route repair, which
# alone buffered them until then, found 390 on the extracted routes.
source $::env(JBD_ROOT)/flow/slow_drivers.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
buffer_slow_drivers 1.2 grt_slow_driver
global_connect
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max -digits 3

# ANTENNA MARGIN
# The stage's antenna repair judges the global routes, and found no violation
# on e5063b5, while the check after detailed routing found 56 (r13). The
# repair runs again here with a 30% margin on each ratio, so that the diodes
# go in before detailed routing and the guides include them.
repair_antennas -ratio_margin 30 -iterations 5
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

# GUIDES MARKED CONGESTED
# The stage's incremental routes allow congestion (flow/global_route.tcl);
# the guides that they marked congested are unmarked here, so that the
# detailed router takes them (flow/congested_guides.tcl).
source $::env(JBD_ROOT)/flow/congested_guides.tcl
unmark_congested_guides [ord::get_db_block] post_global_route
