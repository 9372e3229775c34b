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
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

lassign [size_of [dict get $macros gray0]] width height
lassign [size_of [dict get $macros ctx]] ctx_width ctx_height

# GRAY COLUMN (WEST)
# Two facing pairs, pins towards each other across a 120 um channel.
set y $edge_margin
put [dict get $macros gray0] $side_corridor $y MX
set y [expr {$y + $height + $memory_channel}]
put [dict get $macros gray1] $side_corridor $y R0
set y [expr {$y + $height + $pair_gap}]
put [dict get $macros gray2] $side_corridor $y MX
set y [expr {$y + $height + $memory_channel}]
put [dict get $macros gray3] $side_corridor $y R0

# CONTEXT MEMORY
# Above the gray column, pins up towards the decoder in the northwest.
set y [expr {$y + $height + $pair_gap}]
put [dict get $macros ctx] $side_corridor $y MX

# PATTERN PAIR (NORTH)
# Along the north edge, pins down towards the decoder.
set y [expr {$core_side - $edge_margin - $height}]
put [dict get $macros pat0] $edge_margin $y R0
put [dict get $macros pat1] [expr {$edge_margin + $width + $pair_gap}] $y R0

# BAND COLUMN (EAST)
# Two facing pairs by the video pads, each around a 180 um lane channel.
set x [expr {$core_side - $side_corridor - $width}]
set y $edge_margin
put [dict get $macros band0] $x $y MX
set y [expr {$y + $height + $lane_channel}]
put [dict get $macros band1] $x $y R0
set y [expr {$y + $height + $pair_gap}]
put [dict get $macros band2] $x $y MX
set y [expr {$y + $height + $lane_channel}]
put [dict get $macros band3] $x $y R0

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

# DEAD CHANNELS
# The macros block Metal1 to Metal4, so a net can cross one only on Metal5,
# and never upright. Cells between two macro backs reach their nets only
# around the macros, and a trial route with them there overflowed by over
# 20,000 inside the macros. Hard placement blockages keep cells out of those
# gaps, where no pin row faces, and out of the strips at the core edge.
proc gap_blockage {block x0 y0 x1 y1} {
  odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
}
set core_x1 [expr {$core_x + $core_side}]
set core_y1 [expr {$core_y + $core_side}]
set gray_x1 [expr {$core_x + $side_corridor + $width}]
set band_x0 [expr {$core_x1 - $side_corridor - $width}]
# The east end of the gap between the band pairs stays open for the video
# port registers beside their pads (flow/io_flops.tcl).
set video_room 100.0
foreach {lower upper x0 x1} [list gray1 gray2 $core_x $gray_x1 gray3 ctx $core_x $gray_x1 \
    band1 band2 $band_x0 [expr {$core_x1 - $video_room}]] {
  set y0 [ord::dbu_to_microns [[[dict get $macros $lower] getBBox] yMax]]
  set y1 [ord::dbu_to_microns [[[dict get $macros $upper] getBBox] yMin]]
  gap_blockage $block $x0 $y0 $x1 $y1
}
set video_y0 [ord::dbu_to_microns [[[dict get $macros band1] getBBox] yMax]]
set video_y1 [ord::dbu_to_microns [[[dict get $macros band2] getBBox] yMin]]
set ctx_y1 [ord::dbu_to_microns [[[dict get $macros ctx] getBBox] yMax]]
set band_y1 [ord::dbu_to_microns [[[dict get $macros band3] getBBox] yMax]]
set pattern_y0 [ord::dbu_to_microns [[[dict get $macros pat0] getBBox] yMin]]
set pattern_x1 [ord::dbu_to_microns [[[dict get $macros pat1] getBBox] xMax]]
gap_blockage $block $core_x $core_y [expr {$core_x + $side_corridor}] $ctx_y1
gap_blockage $block [expr {$core_x1 - $side_corridor}] $core_y $core_x1 $video_y0
gap_blockage $block [expr {$core_x1 - $side_corridor}] $video_y1 $core_x1 $band_y1
gap_blockage $block $core_x $core_y $core_x1 [expr {$core_y + $edge_margin}]
gap_blockage $block $core_x [expr {$core_y1 - $edge_margin}] $pattern_x1 $core_y1
gap_blockage $block $core_x $pattern_y0 [expr {$core_x + $edge_margin}] $core_y1
