# Holds a placed database to the floorplan and scan targets of the
# specification. Run as openroad -exit scripts/check_floorplan.tcl with
# PLACED_ODB, SYNTH_STAT, PAD_LIST, MIN_ROUTING_LAYER and MAX_ROUTING_LAYER
# in the environment. Every failed rule prints FAIL, and the last line is
# CHECK PASS or CHECK FAIL.

source [file join [file dirname [info script]] .. flow floorplan_sizes.tcl]

set failures 0
proc rule {condition what} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $what"
  } else {
    incr failures
    puts "FAIL $what"
  }
}
proc um {value} {
  ord::dbu_to_microns $value
}
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

foreach name {PLACED_ODB SYNTH_STAT PAD_LIST MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# CORE AND UTILIZATION
# Utilization is (synthesized cell area + macro area) / (core area - keep-out
# area), with the cell area of the synthesized netlist, pads and macros aside.
set stat [open $::env(SYNTH_STAT)]
set cell_area 0.0
set counted 0
while {[gets $stat line] >= 0} {
  if {[regexp {^\s+\d+\s+([0-9.eE+]+)\s+(sg13g2_\w+)\s*$} $line -> area cell] && ![string match sg13g2_IOPad* $cell]} {
    set cell_area [expr {$cell_area + $area}]
    incr counted
  }
}
close $stat
if {!$counted} {
  error "no standard cells found in $::env(SYNTH_STAT)"
}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_side [um [$core dx]]
set free_area [expr {$core_side * [um [$core dy]] - $keep_out_side * $keep_out_side}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.2f%%" \
  $core_side [um [$core dy]] [um [$die dx]] [um [$die dy]] $cell_area $macro_area $utilization]
rule {[$core dx] == [$core dy]} "the core is square"
rule {abs($utilization - 53.0) <= 1.0} [format "utilization %.2f%% within 1 point of 53%%" $utilization]

# KEEP-OUT
set keep_x0 [expr {[$core xMax] - [ord::microns_to_dbu $keep_out_side]}]
set keep_y0 [expr {[$core yMax] - [ord::microns_to_dbu $keep_out_side]}]
set keep_x1 [$core xMax]
set keep_y1 [$core yMax]
set found {}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} { lappend found [$row getName] }
}
rule {![llength $found]} "no rows in the keep-out ([llength $found] found)"
set found {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} { lappend found [$inst getName] }
}
rule {![llength $found]} "no cells in the keep-out ([llength $found] found: [lrange $found 0 4])"

set low_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set found {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layers [lmap layer [$via getBoxes] { [$layer getTechLayer] getName }]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer in $low_layers && [overlaps $box $keep_x0 $keep_y0 $keep_x1 $keep_y1]} { lappend found "[$net getName] $layer" }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      set layer [$shape cget -layer]
      if {$layer ne "NULL" && [$layer getName] in $low_layers && [overlaps $box $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
        lappend found "[$net getName] [$layer getName]"
      }
    }
  }
}
rule {![llength $found]} "no Metal1 to Metal5 shapes in the keep-out ([llength $found] found: [lrange $found 0 4])"

set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set open [lmap layer $low_layers { if {$layer in $blocked} continue; set layer }]
rule {![llength $open]} "routing obstructions cover the keep-out on Metal1 to Metal5 (missing: $open)"
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
    set placement_blocked 1
  }
}
rule $placement_blocked "a hard placement blockage covers the keep-out"

# PADS
# Side, count and order of every pad as the pad list gives them.
set pad_file [open $::env(PAD_LIST)]
gets $pad_file
set listed {}
while {[gets $pad_file line] >= 0} {
  lassign [split $line ,] instance cell side position
  dict lappend listed $side [list $position $instance $cell]
}
close $pad_file
set die_x [$die xMax]
set die_y [$die yMax]
set ring [ord::microns_to_dbu 320.0]
set placed {north {} east {} south {} west {}}
set pad_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_IOPad* [$master getName]]} continue
  incr pad_count
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y > $die_y - $ring} {
    dict lappend placed north [list $x [$inst getName] [$master getName]]
  } elseif {$y < $ring} {
    dict lappend placed south [list $x [$inst getName] [$master getName]]
  } elseif {$x < $ring} {
    dict lappend placed west [list $y [$inst getName] [$master getName]]
  } elseif {$x > $die_x - $ring} {
    dict lappend placed east [list $y [$inst getName] [$master getName]]
  } else {
    rule 0 "pad [$inst getName] lies in the pad ring"
  }
}
set total [tcl::mathop::+ {*}[lmap side {north east south west} { llength [dict get $listed $side] }]]
rule {$pad_count == $total} "$pad_count pads placed, $total in the pad list"
foreach side {north east south west} {
  set want [lmap entry [lsort -integer -index 0 [dict get $listed $side]] { lrange $entry 1 2 }]
  set have [lmap entry [lsort -integer -index 0 [dict get $placed $side]] { lrange $entry 1 2 }]
  rule {$want eq $have} "$side side: [llength $have] pads in the order of the pad list"
}

# MACROS
# Facing pairs R0 above MX, the context memory pins up, the pattern pair pins
# down, all inside the core by the edge margin and clear of the keep-out.
set expected {ctx MX pat0 R0 pat1 R0 gray0 MX gray1 R0 gray2 MX gray3 R0 band0 MX band1 R0 band2 MX band3 R0}
set margin [ord::microns_to_dbu $edge_margin]
set seen {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {(^|[./])u_(ctx|pat[01]|gray[0-3]|band[0-3])[./]} [$inst getName] -> _ key]} {
    rule 0 "macro [$inst getName] belongs to the floorplan"
    continue
  }
  dict set seen $key 1
  set box [$inst getBBox]
  rule {[$inst getOrient] eq [dict get $expected $key]} "$key is [$inst getOrient] ([dict get $expected $key] planned)"
  set inside [expr {[$box xMin] >= [$core xMin] + $margin && [$box yMin] >= [$core yMin] + $margin &&
                    [$box xMax] <= [$core xMax] - $margin && [$box yMax] <= [$core yMax] - $margin}]
  rule $inside "$key lies in the core, $edge_margin um from its edge"
  rule {![overlaps $box $keep_x0 $keep_y0 $keep_x1 $keep_y1]} "$key is clear of the keep-out"
}
rule {[dict size $seen] == 11} "all eleven macros found ([dict size $seen])"

# N-WELL EDGES
# A row of a macro's own orientation within 2.5 um beyond the edge where
# the macro's N-well ends (below an R0 macro, above an MX one) is covered by
# a hard placement blockage over the macro's width and 2.5 um on each side,
# so that no legalized cell's N-well comes within NW.b1's 1.8 um of it.
# (Global placement still spreads cells over so thin a blockage; detailed
# placement moves them out.)
set edge_reach [ord::microns_to_dbu 2.5]
set facing {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set orient [$inst getOrient]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row getOrient] ne $orient} continue
    set x0 [expr {max([$row_box xMin], [$box xMin] - $edge_reach)}]
    set x1 [expr {min([$row_box xMax], [$box xMax] + $edge_reach)}]
    if {$x0 >= $x1} continue
    if {$orient eq "R0"} {
      set gap [expr {[$box yMin] - [$row_box yMax]}]
    } elseif {$orient eq "MX"} {
      set gap [expr {[$row_box yMin] - [$box yMax]}]
    } else {
      continue
    }
    if {$gap < 0 || $gap > $edge_reach} continue
    set blocked 0
    foreach blockage [$block getBlockages] {
      set blockage_box [$blockage getBBox]
      if {![$blockage isSoft] && [$blockage_box xMin] <= $x0 && [$blockage_box xMax] >= $x1 &&
          [$blockage_box yMin] <= [$row_box yMin] && [$blockage_box yMax] >= [$row_box yMax]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      lappend facing "[$row getName] at [$inst getName]"
    }
  }
}
rule {![llength $facing]} "every row against a macro's N-well edge blocked ([llength $facing] open: [lrange $facing 0 3])"

# ROUTING LAYERS
rule {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "Metal5"} \
  "signal routing on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (Metal2 to Metal5 planned)"
set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict set grid_layers [[$box getTechLayer] getName] 1 }
    }
  }
}
set stray [lmap layer [dict keys $grid_layers] { if {$layer in {Metal1 Metal5 TopMetal1 TopMetal2}} continue; set layer }]
rule {![llength $stray]} "supply straps only on Metal1, Metal5, TopMetal1 and TopMetal2 (others: $stray)"
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set layer [$shape cget -layer]
      if {$layer ne "NULL" && [$layer getName] in {TopMetal1 TopMetal2}} { lappend high [$net getName] }
    }
  }
}
rule {![llength $high]} "no signal wire above Metal5 ([llength [lsort -unique $high]] nets)"

# SCAN
# Every flop is a scan flop. Four chains run from HDATA[3:0] to the scan
# output muxes, with lengths within ten flops, ending on no synchronizer's
# first stage. Flops left out have their scan enable tied low.
set flops 0
set plain {}
set held 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    incr flops
    set enable [[$inst findITerm SCE] getNet]
    if {$enable ne "NULL" && [$enable getName] eq "scan_hold_low"} { incr held }
  } elseif {[regexp {^sg13g2_df} $name]} {
    lappend plain [$inst getName]
  }
}
rule {![llength $plain]} "every flop is a scan flop ([llength $plain] plain: [lrange $plain 0 4])"

set enable_net [[[$block findInst u_pad_se] findITerm p2c] getNet]
set lengths {}
set chain_ends {u_scan_mux_hready u_scan_mux_miso u_scan_mux_irq u_scan_mux_busy}

# Pins that a net reaches directly or through plain buffers, which the flow
# adds for repair and at the channel mouths
proc reached_pins {net} {
  set pins {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen [$current getId]]} continue
    dict set seen [$current getId] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

set enabled [dict create]
if {$enable_net ne "NULL"} {
  foreach iterm [reached_pins $enable_net] {
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      dict set enabled [[$iterm getInst] getName] 1
    }
  }
}

for {set chain 0} {$chain < 4} {incr chain} {
  set net [[[$block findInst u_pad_hdata$chain] findITerm p2c] getNet]
  set end_pin [[$block findInst [lindex $chain_ends $chain]] findITerm A1]
  set length 0
  set last ""
  set broken ""
  set ended 0
  while {1} {
    set next {}
    set pins [reached_pins $net]
    foreach iterm $pins {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* [[$inst getMaster] getName]] &&
          [dict exists $enabled [$inst getName]]} {
        lappend next $inst
      }
    }
    if {[llength $next] != 1} {
      set ended [expr {![llength $next] && [lsearch -exact $pins $end_pin] >= 0}]
      if {[llength $next] > 1} {
        set broken "[llength $next] scan inputs after [expr {$last eq {} ? {the pad} : $last}]"
      }
      break
    }
    set inst [lindex $next 0]
    incr length
    set last [$inst getName]
    set net [[$inst findITerm Q] getNet]
    if {$length > $flops} break
  }
  rule {$length > 0 && $ended && $broken eq ""} \
    "chain $chain: $length flops from HDATA\[$chain\] to [lindex $chain_ends $chain] $broken"
  rule {![regexp {sync\.stage\\?\[0\\?\]} $last]} "chain $chain ends on $last, no synchronizer's first stage"
  lappend lengths $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
rule {$spread <= 10} "chain lengths $lengths differ by $spread flops (at most 10)"
set chained [tcl::mathop::+ {*}$lengths]
rule {$chained + $held == $flops} "$chained flops in chains and $held held out, of $flops scan flops"

if {$failures} {
  puts "CHECK FAIL ($failures rules)"
  exit 1
}
puts "CHECK PASS"
