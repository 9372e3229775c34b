# Writes a copy of a placed database without the hard placement blockages
# of one row height, those over the rows against a macro's N-well edge,
# which check_floorplan.tcl must fail.
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [[$blockage getBBox] getDY] > $row_height} continue
  odb::dbBlockage_destroy $blockage
  incr removed
}
puts "floorplan_bad_case: $removed row blockages removed"
if {!$removed} {
  error "floorplan_bad_case: no row blockage to remove"
}
write_db $::env(BAD_ODB)
