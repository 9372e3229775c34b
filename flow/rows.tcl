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
# Cut along the macro's width (flow/facing_rows.tcl).
source $::env(JBD_ROOT)/flow/facing_rows.tcl
foreach pair [facing_rows $block] {
  lassign $pair row macro
  set macro_box [$macro getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orient [$row getOrient]
  set row_end [[$row getBBox] xMax]
  set left_sites [expr {max(0, ([$macro_box xMin] - $x) / $site_width)}]
  set right_start [expr {$x + (([$macro_box xMax] - $x + $site_width - 1) / $site_width) * $site_width}]
  set right_sites [expr {($row_end - $right_start) / $site_width}]
  odb::dbRow_destroy $row
  if {$left_sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $left_sites $site_width
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_start $y $orient HORIZONTAL $right_sites $site_width
  }
  puts "rows: $name cut under [$macro getName] from [ord::dbu_to_microns [$macro_box xMin]] to [ord::dbu_to_microns [$macro_box xMax]] um"
}
