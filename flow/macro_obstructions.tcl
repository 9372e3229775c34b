# MACRO METAL4 OBSTRUCTIONS
# The flow reads the SRAM views without their Metal4 obstructions
# (scripts/sram_lef.py), since the global router would otherwise close Metal5
# over every macro. The kit's Metal4 obstruction rectangles are put back here
# as routing obstructions on Metal4 alone, after the power grid has been
# joined to the macros' Metal4 pins.
proc metal4_rectangles {lef} {
  set rectangles {}
  set in_obstructions 0
  set metal4 0
  set file [open $lef]
  while {[gets $file line] >= 0} {
    set words [string trim $line]
    if {$words eq "OBS"} {
      set in_obstructions 1
    } elseif {$in_obstructions && $words eq "END"} {
      set in_obstructions 0
    } elseif {$in_obstructions && [lindex $words 0] eq "LAYER"} {
      set metal4 [expr {[lindex $words 1] eq "Metal4"}]
    } elseif {$in_obstructions && $metal4} {
      if {[lindex $words 0] ne "RECT"} {
        error "macro_obstructions: cannot read '$words' in $lef"
      }
      lappend rectangles [lrange $words 1 4]
    }
  }
  close $file
  if {![llength $rectangles]} {
    error "macro_obstructions: no Metal4 obstruction in $lef"
  }
  return $rectangles
}

set block [ord::get_db_block]
set metal4 [[ord::get_db_tech] findLayer Metal4]
set views [dict create]
set created 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$master getName]
  if {![dict exists $views $name]} {
    dict set views $name [metal4_rectangles $::env(SRAM_DIR)/lef/$name.lef]
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set box [$inst getBBox]
  set origin_x [ord::dbu_to_microns [$box xMin]]
  set origin_y [ord::dbu_to_microns [$box yMin]]
  set orientation [$inst getOrient]
  foreach rectangle [dict get $views $name] {
    lassign $rectangle x0 y0 x1 y1
    switch $orientation {
      R0 { }
      MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
      MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
      R180 {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      default { error "macro_obstructions: [$inst getName] is $orientation" }
    }
    odb::dbObstruction_create $block $metal4 \
      [ord::microns_to_dbu [expr {$origin_x + $x0}]] [ord::microns_to_dbu [expr {$origin_y + $y0}]] \
      [ord::microns_to_dbu [expr {$origin_x + $x1}]] [ord::microns_to_dbu [expr {$origin_y + $y1}]]
    incr created
  }
}
puts "macro_obstructions: $created Metal4 obstructions over [dict size $views] macro views"
