# MACRO COLUMNS AND THEIR ZONES
# Used by flow/channel_ports.tcl. A column is a
# stack of macros, and its zones are the free intervals between them.
set block [ord::get_db_block]

# COLUMNS BY QUERY
proc column_macros {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Each column: its name, its macros from the bottom up, its x range in DBU and
# the side that faces the spine.
set columns {}
foreach {column pattern side} [list \
    gray {(^|[./])u_(gray[0-3]|ctx)[./]} east \
    band {(^|[./])u_band[0-3][./]} west] {
  set macros [column_macros $block $pattern]
  if {![llength $macros]} {
    error "column_zones: no macro in the $column column"
  }
  set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros]
  set x0 [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] xMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] xMax }]]
  lappend columns $column $macros $x0 $x1 $side
}

# Zone of a point in a column: the index of the free interval between the
# stacked macros that holds it, "beside" a narrower macro, or "spine" clear of
# the column. A macro pin belongs to the zone on its side of the macro.
proc zone_of {x y macros x0 x1} {
  if {$x < $x0 || $x > $x1} { return spine }
  set zone 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {$y < [$box yMin]} { return $zone }
    if {$y <= [$box yMax]} {
      if {$x < [$box xMin] || $x > [$box xMax]} { return beside$zone }
      return [expr {($y - [$box yMin]) < ([$box yMax] - $y) ? $zone : $zone + 1}]
    }
    incr zone
  }
  return $zone
}

proc zone_limits {zone macros core} {
  set low [$core yMin]
  set high [$core yMax]
  if {$zone > 0} { set low [[[lindex $macros [expr {$zone - 1}]] getBBox] yMax] }
  if {$zone < [llength $macros]} { set high [[[lindex $macros $zone] getBBox] yMin] }
  list $low $high
}

proc point_of {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
