# CLOCK TREE BUFFERS BY ZONE
# The tree builder places branch buffers on a geometric tree and moves those
# that land on a macro to its nearest edge, which is often the far side from
# their sinks. Such a tree net must then go round the macro column. Here each
# tree buffer whose sinks lie in one zone of a column moves to them, and one
# whose sinks lie in several zones moves into the spine beside the column, so
# that every tree net reaches its sinks through the channel mouths. Passes
# repeat from the leaves up until no buffer moves, and detailed placement
# follows.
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

set moved_total 0
set dummies_moved 0
for {set pass 1} {$pass <= 10} {incr pass} {
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lassign [clock_sinks $net] driver sinks dummies
    if {$driver eq "" || ![llength $sinks] || ![tree_buffer $driver]} continue

    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      lassign [point_of $sink] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $sinks]}]
    set centre_y [expr {$sum_y / [llength $sinks]}]

    # Zones that hold sinks, over all columns
    set held {}
    foreach {column macros x0 x1 side} $columns {
      foreach sink $sinks {
        lassign [point_of $sink] x y
        set zone [zone_of $x $y $macros $x0 $x1]
        if {$zone ne "spine" && "$column $zone" ni $held} {
          lappend held "$column $zone"
        }
      }
    }

    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set target ""
    foreach {column macros x0 x1 side} $columns {
      set driver_zone [zone_of $driver_x $driver_y $macros $x0 $x1]
      if {$driver_zone eq "spine" || $held eq [list "$column $driver_zone"]} continue
      if {[llength $held] == 1 && [lindex $held 0 0] eq $column && ![string match beside* [lindex $held 0 1]]} {
        lassign [zone_limits [lindex $held 0 1] $macros [$block getCoreArea]] low high
        set target [list $centre_x [expr {min(max($centre_y, $low + $zone_margin), $high - $zone_margin)}]]
      } else {
        set spine_x [expr {$side eq "east" ? $x1 + $spine_margin : $x0 - $spine_margin}]
        set target [list $spine_x $centre_y]
      }
      break
    }
    if {$target eq ""} {
      set target [list $driver_x $driver_y]
    } else {
      place_centre $driver {*}$target
      incr moved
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
puts "tree_zones: $moved_total moves, $dummies_moved dummy loads beside their drivers"
