# Writes a copy of a placed database with one row put back under the first
# R0 macro, 0.5 um below its edge, which check_floorplan.tcl must fail.
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} break
}
set box [$inst getBBox]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set y [expr {[$box yMin] - [ord::microns_to_dbu 0.5] - [$site getHeight]}]
set sites [expr {[$box getDX] / [$site getWidth]}]
odb::dbRow_create $block ROW_NWELL_BAD $site [$box xMin] $y R0 HORIZONTAL $sites [$site getWidth]
puts "floorplan_bad_case: row under [$inst getName]"
write_db $::env(BAD_ODB)
