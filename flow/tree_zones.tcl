# CLOCK TREE BUFFERS BY ZONE
# The tree builder places branch buffers on a geometric tree and moves those
# that land on a macro to its nearest edge, which is often the far side from
# their sinks. Such a tree net must then go round the macro column. Here each
# tree buffer whose sinks all lie in one channel of a column moves to them;
# any other buffer inside a column, and any buffer outside whose sinks all
# lie in that column's channels or on its spine, moves into the spine beside
# the column, so that every tree net reaches its sinks through the channel
# mouths and a path from the root enters a column's channels once. On r17 a
# rule that also pulled a buffer into a channel when some of its sinks stood
# on the spine, and left buffers outside the column where the tree builder
# had put them, sent the branch to the gray column back and forth four times
# across the column (3,960 um from level 4 to the leaf, 2.0 ns of latency
# over the capture registers' branches). Passes repeat from the leaves up
# until no buffer moves, and detailed placement follows.
source $::env(JBD_ROOT)/flow/column_zones.tcl
set spine_margin [ord::microns_to_dbu 20.0]
set zone_margin [ord::microns_to_dbu 4.0]

proc tree_buffer {inst} {
  if {[$inst isDoNotTouch] || [$inst isFixed]} {
    return 0
  }
  regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]
}

# The tree builder's dummy loads (an inverter or buffer that drives nothing)
# follow their driver instead of steering it.
proc dummy_load {inst} {
  if {![tree_buffer $inst]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] > 1} {
      return 0
    }
  }
  return 1
}

proc clock_sinks {net} {
  set driver ""
  set sinks {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      if {[dummy_load [$iterm getInst]]} {
        lappend dummies [$iterm getInst]
      } else {
        lappend sinks $iterm
      }
    }
  }
  list $driver $sinks $dummies
}

proc place_centre {inst x y} {
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
}

# A point's place in a column: "channel" in a free interval between two of
# its macros or beside a narrower one, "spine" in the band beside the column
# on its spine side, "open" anywhere else (above or below the stack, or on
# the far side).
proc column_place {x y macros x0 x1 side band} {
  set zone [zone_of $x $y $macros $x0 $x1]
  if {$zone eq "spine"} {
    if {$side eq "east" && $x >= $x1 && $x <= $x1 + $band} { return spine }
    if {$side eq "west" && $x <= $x0 && $x >= $x0 - $band} { return spine }
    return open
  }
  if {[string match beside* $zone]} { return channel }
  if {$zone == 0 || $zone == [llength $macros]} { return open }
  return channel
}

set spine_band [expr {3 * $spine_margin}]
set move_threshold [ord::microns_to_dbu 5.0]
set moved_total 0
set dummies_moved 0
for {set pass 1} {$pass <= 12} {incr pass} {
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lassign [clock_sinks $net] driver sinks dummies
    if {$driver eq "" || ![llength $sinks] || ![tree_buffer $driver]} continue

    set points [lmap sink $sinks { point_of $sink }]
    set sum_x 0
    set sum_y 0
    foreach point $points {
      lassign $point x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $points]}]
    set centre_y [expr {$sum_y / [llength $points]}]

    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set target ""
    foreach {column macros x0 x1 side} $columns {
      # Zones and places of the sinks in this column
      set zones {}
      set places {}
      foreach point $points {
        lassign $point x y
        set place [column_place $x $y $macros $x0 $x1 $side $spine_band]
        if {$place ni $places} { lappend places $place }
        if {$place eq "channel"} {
          set zone [zone_of $x $y $macros $x0 $x1]
          if {$zone ni $zones} { lappend zones $zone }
        }
      }
      set spine_x [expr {$side eq "east" ? $x1 + $spine_margin : $x0 - $spine_margin}]
      set column_low [[[lindex $macros 0] getBBox] yMin]
      set column_high [[[lindex $macros end] getBBox] yMax]
      set spine_target [list $spine_x [expr {min(max($centre_y, $column_low), $column_high)}]]
      set driver_place [column_place $driver_x $driver_y $macros $x0 $x1 $side $spine_band]
      set driver_inside [expr {[zone_of $driver_x $driver_y $macros $x0 $x1] ne "spine"}]
      if {$places eq "channel" && [llength $zones] == 1 && ![string match beside* [lindex $zones 0]]
          && ($driver_inside || [llength $sinks] > 1)} {
        # Every sink in one channel: the buffer joins them there (a repeater
        # outside the column stays).
        lassign [zone_limits [lindex $zones 0] $macros [$block getCoreArea]] low high
        set target [list $centre_x [expr {min(max($centre_y, $low + $zone_margin), $high - $zone_margin)}]]
        break
      }
      if {"open" ni $places} {
        # Every sink in the column's channels or on its spine (a buffer with
        # one sink stays a repeater where the tree builder put it, unless
        # it stands inside the column)
        if {$driver_inside || [llength $sinks] > 1} {
          set target $spine_target
          break
        }
      }
      if {$driver_inside && $driver_place eq "channel"} {
        # Inside a channel with some sinks elsewhere: out to the spine
        set target $spine_target
        break
      }
      if {[zone_of $driver_x $driver_y $macros $x0 $x1] ne "spine"} {
        # Over the column's open ends with sinks there: stays
        break
      }
    }
    if {$target eq ""} {
      set target [list $driver_x $driver_y]
    } elseif {abs([lindex $target 0] - $driver_x) + abs([lindex $target 1] - $driver_y) > $move_threshold} {
      place_centre $driver {*}$target
      incr moved
    } else {
      set target [list $driver_x $driver_y]
    }

    # Dummy loads beside the driver
    lassign $target x y
    foreach dummy $dummies {
      set dummy_box [$dummy getBBox]
      if {abs(([$dummy_box xMin] + [$dummy_box xMax]) / 2 - $x) + abs(([$dummy_box yMin] + [$dummy_box yMax]) / 2 - $y) > $spine_margin} {
        place_centre $dummy $x $y
        incr dummies_moved
      }
    }
  }
  incr moved_total $moved
  puts "tree_zones: pass $pass moved $moved tree buffers"
  if {!$moved} break
}
if {$moved} {
  puts "tree_zones: buffers still moving after pass 12"
}
puts "tree_zones: $moved_total moves, $dummies_moved dummy loads beside their drivers"
