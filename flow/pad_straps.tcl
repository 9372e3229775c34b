# PAD STRAPS ON THE NORTH AND SOUTH SIDES
# The core ring lies on TopMetal1 along the west and east sides and on
# TopMetal2 along the north and south sides. The ring's pad connections
# (add_pdn_ring -connect_to_pads) are TopMetal2 straps from the pad cells'
# supply rails. On the west and east they cross the TopMetal1 ring and drop
# onto it. On the north and south they would cross the other net's ring on
# their own layer, so the grid generator stops every one of them at the
# ring's spacing, and no north or south supply pad reaches the core ring
# except through the pad rails round the corners. At the BIST load the drop
# was 40 mV at the typical corner, 33 mV of it on the TopMetal2 ring and the
# straps fed from the west and east alone (r31, runs/r31_pad_straps.rst).
#
# This step joins each such strap to its ring:
#  - a strap of the outer ring's net is extended on TopMetal2 across its ring;
#  - a strap of the inner ring's net gets a TopMetal1 jumper under the outer
#    ring, with TopVia2 arrays onto the strap and onto its own ring.
# The new shapes lie between the pad cells and the core, on TopMetal1 and
# TopMetal2, where no signal is routed. A jumper takes the widest span of
# its strap that keeps the layer's spacing to other shapes, and is dropped
# below 3 um; each strap's result is printed, and the step fails if a
# side has no joined strap of either net. A jumper keeps the spacing to
# every TopMetal1 shape, of either net, and touches none.

proc pad_straps_um {dbu} { return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}] }

proc pad_straps {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set tm1 [$tech findLayer TopMetal1]
  set tm2 [$tech findLayer TopMetal2]
  set cut [$tech findLayer TopVia2]
  set core [$block getCoreArea]
  set nets {VDD VSS}

  # Shapes of the supply nets on TopMetal1 and TopMetal2, vias included.
  set shapes {}
  set rings {}
  set straps {}
  foreach net_name $nets {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} { set via [$box getTechVia] }
          foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
            if {[$layer getName] in {TopMetal1 TopMetal2}} {
              lappend shapes [list $net_name [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer ni {TopMetal1 TopMetal2}} continue
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend shapes [list $net_name $layer {*}$rect]
        set type [$box getWireShapeType]
        if {$type eq "RING" && $layer eq "TopMetal2"} { lappend rings [list $net_name {*}$rect] }
        if {$type eq "STRIPE" && $layer eq "TopMetal2"} { lappend straps [list $net_name $swire {*}$rect] }
      }
    }
  }

  # The ring's north and south segments of each net.
  set segment {}
  foreach ring $rings {
    lassign $ring net_name x0 y0 x1 y1
    if {$x1 - $x0 < [$core dx]} continue
    if {$y1 <= [$core yMin]} { dict set segment south $net_name [list $y0 $y1] }
    if {$y0 >= [$core yMax]} { dict set segment north $net_name [list $y0 $y1] }
  }
  foreach side {south north} {
    foreach net_name $nets {
      if {![dict exists $segment $side $net_name]} { error "pad_straps: no $side ring segment of $net_name" }
    }
  }

  set spacing [expr {round(1.64 * $dbu)}]
  set joined [dict create]
  foreach side {south north} {
    # Outer ring: the segment nearest the pads.
    lassign $nets a b
    lassign [dict get $segment $side $a] ay0 ay1
    lassign [dict get $segment $side $b] by0 by1
    if {$side eq "south"} {
      set outer [expr {$ay0 < $by0 ? $a : $b}]
    } else {
      set outer [expr {$ay0 > $by0 ? $a : $b}]
    }
    set inner [expr {$outer eq $a ? $b : $a}]
    lassign [dict get $segment $side $outer] oy0 oy1
    lassign [dict get $segment $side $inner] iy0 iy1

    foreach strap $straps {
      lassign $strap net_name swire x0 y0 x1 y1
      # A pad strap: upright, wholly outside the rings, and ending one
      # spacing short of the outer ring.
      if {$x1 - $x0 >= $y1 - $y0} continue
      if {$side eq "south" && !($y1 <= $oy0 && $oy0 - $y1 <= 2 * $spacing)} continue
      if {$side eq "north" && !($y0 >= $oy1 && $y0 - $oy1 <= 2 * $spacing)} continue
      set label "$side $net_name strap at x [pad_straps_um $x0]-[pad_straps_um $x1]"

      if {$net_name eq $outer} {
        # Extend across the outer ring on TopMetal2.
        set rect [expr {$side eq "south" ? [list $x0 $y1 $x1 $oy1] : [list $x0 $oy0 $x1 $y0]}]
        if {[pad_straps_clear $shapes $net_name TopMetal2 $rect $spacing]} {
          odb::dbSBox_create $swire $tm2 {*}$rect STRIPE
          lappend shapes [list $net_name TopMetal2 {*}$rect]
          puts "pad_straps: $label extended across its ring"
          dict incr joined "$side $net_name"
        } else {
          puts "pad_straps: $label not extended, another shape within spacing"
        }
        continue
      }

      # Jumper on TopMetal1 from the strap's end, under the outer ring, to the
      # far edge of the inner ring. It overlaps the strap by 8 um.
      set overlap [expr {round(8.0 * $dbu)}]
      if {$side eq "south"} {
        set jy0 [expr {$y1 - $overlap}]
        set jy1 $iy1
      } else {
        set jy0 $iy0
        set jy1 [expr {$y0 + $overlap}]
      }
      # The jumper takes the widest span of the strap's width that keeps the
      # spacing to every TopMetal1 shape, of either net, over its height: a
      # jumper on a core strap of its own net would put its TopVia2 cuts onto
      # the grid's own cuts at the ring (on the clean-checkout build of
      # e365147, 22 TV2.a and 24 TV2.b markers).
      set spans [list [list $x0 $x1]]
      foreach shape $shapes {
        lassign $shape other layer sx0 sy0 sx1 sy1
        if {$layer ne "TopMetal1" || $sy0 >= $jy1 + $spacing || $sy1 <= $jy0 - $spacing} continue
        set b0 [expr {$sx0 - $spacing}]
        set b1 [expr {$sx1 + $spacing}]
        set next {}
        foreach span $spans {
          lassign $span s0 s1
          if {$b1 <= $s0 || $b0 >= $s1} { lappend next $span; continue }
          if {$b0 > $s0} { lappend next [list $s0 $b0] }
          if {$b1 < $s1} { lappend next [list $b1 $s1] }
        }
        set spans $next
      }
      set jx0 0
      set jx1 0
      foreach span $spans {
        lassign $span s0 s1
        if {$s1 - $s0 > $jx1 - $jx0} { set jx0 $s0; set jx1 $s1 }
      }
      if {$jx1 - $jx0 < round(3.0 * $dbu)} {
        puts "pad_straps: $label no jumper, another shape within spacing"
        continue
      }
      odb::dbSBox_create $swire $tm1 $jx0 $jy0 $jx1 $jy1 STRIPE
      lappend shapes [list $net_name TopMetal1 $jx0 $jy0 $jx1 $jy1]
      if {$side eq "south"} {
        set on_strap [list $jx0 $jy0 $jx1 $y1]
        set on_ring [list $jx0 $iy0 $jx1 $iy1]
      } else {
        set on_strap [list $jx0 $y0 $jx1 $jy1]
        set on_ring [list $jx0 $iy0 $jx1 $iy1]
      }
      set cuts [expr {[pad_straps_via $block $swire $tm1 $tm2 $cut $on_strap] + [pad_straps_via $block $swire $tm1 $tm2 $cut $on_ring]}]
      puts "pad_straps: $label jumper [pad_straps_um [expr {$jx1 - $jx0}]] um wide, $cuts cuts"
      dict incr joined "$side $net_name"
    }
  }
  foreach side {south north} {
    foreach net_name $nets {
      set count [expr {[dict exists $joined "$side $net_name"] ? [dict get $joined "$side $net_name"] : 0}]
      puts "pad_straps: $side $net_name $count straps joined"
      if {$count == 0} { error "pad_straps: no $side strap of $net_name joined to its ring" }
    }
  }
}

# True if the rectangle keeps the spacing to every shape on its layer, vias
# included, that it does not touch, whatever its net (the rule is one of
# space or notch), and touches no shape of another net. On r29 with the first
# version, which let shapes of the same net come closer, three jumpers stood
# 0.06 to 1.61 um from a strap of their own net (TM1.b).
proc pad_straps_clear {shapes net_name layer rect spacing} {
  lassign $rect x0 y0 x1 y1
  foreach shape $shapes {
    lassign $shape other other_layer sx0 sy0 sx1 sy1
    if {$other_layer ne $layer} continue
    set near [expr {$sx0 < $x1 + $spacing && $sx1 > $x0 - $spacing && $sy0 < $y1 + $spacing && $sy1 > $y0 - $spacing}]
    if {!$near} continue
    if {$other ne $net_name} { return 0 }
    set touch [expr {$sx0 <= $x1 && $sx1 >= $x0 && $sy0 <= $y1 && $sy1 >= $y0}]
    if {!$touch} { return 0 }
  }
  return 1
}

# A TopVia2 array filling the rectangle, with the kit's cut, spacing and
# enclosure. Returns the number of cuts.
proc pad_straps_via {block swire bottom top cut rect} {
  lassign $rect x0 y0 x1 y1
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set size [expr {round(0.9 * $dbu)}]
  set space [expr {round(1.06 * $dbu)}]
  set enclosure [expr {round(0.5 * $dbu)}]
  set cols [expr {int((($x1 - $x0) - 2 * $enclosure + $space) / ($size + $space))}]
  set rows [expr {int((($y1 - $y0) - 2 * $enclosure + $space) / ($size + $space))}]
  if {$cols < 1 || $rows < 1} { error "pad_straps: no room for a TopVia2 cut in $rect" }
  set name "pad_strap_via_${cols}x${rows}_[expr {$x1 - $x0}]_[expr {$y1 - $y0}]"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    set params [odb::dbViaParams]
    $params setCutLayer $cut
    $params setBottomLayer $bottom
    $params setTopLayer $top
    $params setXCutSize $size
    $params setYCutSize $size
    $params setXCutSpacing $space
    $params setYCutSpacing $space
    set xe [expr {(($x1 - $x0) - $cols * $size - ($cols - 1) * $space) / 2}]
    set ye [expr {(($y1 - $y0) - $rows * $size - ($rows - 1) * $space) / 2}]
    $params setXBottomEnclosure $xe
    $params setYBottomEnclosure $ye
    $params setXTopEnclosure $xe
    $params setYTopEnclosure $ye
    $params setNumCutRows $rows
    $params setNumCutCols $cols
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
  return [expr {$rows * $cols}]
}

pad_straps
