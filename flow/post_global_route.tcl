# GCELL GRID
# The macro edge rows closed before routing assume 7.2 um gcells from the
# die's origin.
set grid [[ord::get_db_block] getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
if {[lindex $grid_y 0] != 0 || [lindex $grid_y 1] - [lindex $grid_y 0] != [ord::microns_to_dbu 7.2]} {
  error "post_global_route: gcell rows start at [lindex $grid_y 0] with pitch [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}], 0 and 7.2 um expected"
}

# ANTENNA MARGIN
# The stage's antenna repair judges the global routes, and found no violation
# on e5063b5, while the check after detailed routing found 56 (r13). The
# repair runs again here with a 30% margin on each ratio, so that the diodes
# go in before detailed routing and the guides include them.
repair_antennas -ratio_margin 30 -iterations 5
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
