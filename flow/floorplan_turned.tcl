source $::env(JBD_ROOT)/flow/floorplan_sizes.tcl

# MACROS BY QUERY
# Each SRAM is found by its master and by the unit instance that holds it,
# whatever separator synthesis put into the flattened name.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  if {[$master getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist" && [regexp {(^|[./])u_ctx[./]} $name]} {
    dict set macros ctx $inst
  } elseif {[$master getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist" && [regexp {(^|[./])u_(pat|gray|band)([0-3])[./]} $name -> _ kind index]} {
    dict set macros $kind$index $inst
  } else {
    error "macro $name ([$master getName]) has no place in the floorplan"
  }
}
foreach key {ctx pat0 pat1 gray0 gray1 gray2 gray3 band0 band1 band2 band3} {
  if {![dict exists $macros $key]} {
    error "no macro found for $key"
  }
}

set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_side [ord::dbu_to_microns [$core dx]]

proc size_of {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Places a macro by its lower left corner in core coordinates. R0 keeps the
# pin row at the bottom edge and MX turns it to the top.
proc put {inst x y orientation} {
  global core_x core_y
  set want_x [ord::microns_to_dbu [expr {$core_x + $x}]]
  set want_y [ord::microns_to_dbu [expr {$core_y + $y}]]
  $inst setOrient $orientation
  $inst setLocation $want_x $want_y
  set box [$inst getBBox]
  lassign [$inst getLocation] lx ly
  $inst setLocation [expr {$lx + $want_x - [$box xMin]}] [expr {$ly + $want_y - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

lassign [size_of [dict get $macros gray0]] width height
lassign [size_of [dict get $macros ctx]] ctx_width ctx_height

# GRAY AND BAND PAIRS, TURNED
# Each column pair stands upright, R90 (pins east) beside R270 (pins west),
# so that its channel runs upright and traffic between channels crosses the
# macros on Metal5. Two pairs stack in each column with the pair gap between
# them.
set pair_a_y $edge_margin
set pair_b_y [expr {$edge_margin + $width + $pair_gap}]
set gray_left $edge_margin
set gray_right [expr {$edge_margin + $height + $memory_channel}]
put [dict get $macros gray0] $gray_left $pair_a_y R90
put [dict get $macros gray1] $gray_right $pair_a_y R270
put [dict get $macros gray2] $gray_left $pair_b_y R90
put [dict get $macros gray3] $gray_right $pair_b_y R270
set gray_x1 [expr {$gray_right + $height}]
set ctx_x [expr {$gray_x1 + 40.0}]
put [dict get $macros ctx] $ctx_x $pair_b_y R90

set band_left [expr {$core_side - $edge_margin - 2 * $height - $lane_channel}]
set band_right [expr {$band_left + $height + $lane_channel}]
put [dict get $macros band0] $band_left $pair_a_y R90
put [dict get $macros band1] $band_right $pair_a_y R270
put [dict get $macros band2] $band_left $pair_b_y R90
put [dict get $macros band3] $band_right $pair_b_y R270

set y [expr {$core_side - $edge_margin - $height}]
put [dict get $macros pat0] $edge_margin $y R0
put [dict get $macros pat1] [expr {$edge_margin + $width + $pair_gap}] $y R0

# KEEP-OUT (NORTHEAST)
# No rows, cells or Metal1 to Metal5 shapes in the process monitor's corner.
# A hard placement blockage keeps cells out and routing obstructions keep the
# router out. TopMetal1 and TopMetal2 of the grid may cross it.
set keep_x0 [ord::microns_to_dbu [expr {$core_x + $core_side - $keep_out_side}]]
set keep_y0 [ord::microns_to_dbu [expr {$core_y + $core_side - $keep_out_side}]]
set keep_x1 [$core xMax]
set keep_y1 [$core yMax]
set blockage [odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1]
set tech [ord::get_db_tech]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keep_x0 $keep_y0 $keep_x1 $keep_y1
}


# DEAD GAPS
# Strips between macro backs and the core edge, and between the backs of
# GRAY3 and the context memory, take no cells.
proc gap_blockage {block x0 y0 x1 y1} {
  global core_x core_y
  odb::dbBlockage_create $block [ord::microns_to_dbu [expr {$core_x + $x0}]] [ord::microns_to_dbu [expr {$core_y + $y0}]] \
    [ord::microns_to_dbu [expr {$core_x + $x1}]] [ord::microns_to_dbu [expr {$core_y + $y1}]]
}
set stack_y1 [expr {$pair_b_y + $width}]
set gap_y0 [expr {$pair_a_y + $width}]
gap_blockage $block 0 0 $core_side $edge_margin
gap_blockage $block 0 [expr {$core_side - $edge_margin}] [expr {$edge_margin + 2 * $width + $pair_gap}] $core_side
gap_blockage $block 0 $edge_margin $edge_margin $core_side
gap_blockage $block [expr {$core_side - $edge_margin}] $edge_margin $core_side $gap_y0
gap_blockage $block [expr {$core_side - $edge_margin}] $pair_b_y $core_side $stack_y1
gap_blockage $block $gray_x1 $pair_b_y $ctx_x [expr {$pair_b_y + $ctx_width}]
