source $::env(JBD_ROOT)/flow/floorplan_sizes.tcl

# ROWS AROUND MACROS
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

# ROWS IN THE KEEP-OUT
# Rows that run into the northeast keep-out end at its west edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set keep_x0 [expr {[$core xMax] - [ord::microns_to_dbu $keep_out_side]}]
set keep_y0 [expr {[$core yMax] - [ord::microns_to_dbu $keep_out_side]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y0 || [$box xMax] <= $keep_x0} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] x y
  set sites [expr {($keep_x0 - $x) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $site_width
  }
}

# ROWS AGAINST A MACRO'S N-WELL EDGE
# A hard placement blockage over each (flow/facing_rows.tcl). The rows stay,
# so that the grid is the same as without the blockage.
source $::env(JBD_ROOT)/flow/facing_rows.tcl
foreach entry [facing_rows $block] {
  lassign $entry row macro x0 x1
  set row_box [$row getBBox]
  odb::dbBlockage_create $block $x0 [$row_box yMin] $x1 [$row_box yMax]
  puts "rows: [$row getName] blocked under [$macro getName] from [ord::dbu_to_microns $x0] to [ord::dbu_to_microns $x1] um"
}
