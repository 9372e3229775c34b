# SCAN STITCHING
# Four chains are stitched by location after global placement. Chain k starts
# at the HDATA[k] pad and ends at the A1 input of its scan output mux, where
# the tie cell of the RTL gives way to the last flop.
set block [ord::get_db_block]

proc pad_net {block instance pin name} {
  set iterm [[$block findInst $instance] findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block $name]
  }
  return [$iterm getNet]
}

set enable [pad_net $block u_pad_se p2c scan_enable]
set chain_ends {u_scan_mux_hready u_scan_mux_miso u_scan_mux_irq u_scan_mux_busy}

# FLOPS
# Each chain starts on an HCLK flop next to its HDATA pad, so that in
# functional mode the path from the pin to the first scan input stays inside
# the HCLK domain.
set host_clock [[[$block findInst [get_name [get_cells -hierarchical *u_hclk_mux.u_mux]]] findITerm X] getNet]
set flops {}
set host_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SCE] getNet] ne "NULL"} continue
  lappend flops $inst
  if {[[$inst findITerm CLK] getNet] eq $host_clock} {
    lappend host_flops $inst
  }
}
set heads {}
for {set chain 0} {$chain < 4} {incr chain} {
  lassign [[$block findInst u_pad_hdata$chain] getLocation] pad_x pad_y
  set nearest ""
  foreach inst $host_flops {
    if {$inst in $heads} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "no HCLK flop left to start chain $chain"
  }
  lappend heads $nearest
}

# ORDER
# Flops between two macros of a column are chained zone by zone, out from
# the channel mouth along the lower half of the zone and back along the upper
# half, so that no scan net crosses a macro or runs the length of a channel
# twice. The gray column's zones come first and the band column's last. All
# other flops follow a snake over 100 um columns, up one column and down the
# next.
source $::env(JBD_ROOT)/flow/column_zones.tcl
set column_width [ord::microns_to_dbu 100.0]
set keyed {}
foreach inst $flops {
  if {$inst in $heads} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set entry ""
  set group 0
  foreach {column macros x0 x1 side} $columns {
    set zone [zone_of $x $y $macros $x0 $x1]
    if {[string is integer $zone] && $zone > 0 && $zone < [llength $macros]} {
      lassign [zone_limits $zone $macros [$block getCoreArea]] low high
      set lane [expr {$y < ($low + $high) / 2 ? 0 : 1}]
      set outward [expr {$side eq "east" ? -$x : $x}]
      set entry [list $group $zone $lane [expr {$lane ? -$outward : $outward}] $inst]
    }
    incr group 2
  }
  if {$entry eq ""} {
    set strip [expr {$x / $column_width}]
    set entry [list 1 $strip 0 [expr {$strip % 2 ? -$y : $y}] $inst]
  }
  lappend keyed $entry
}
foreach index {3 2 1 0} {
  set keyed [lsort -integer -index $index $keyed]
}
set order [lmap entry $keyed { lindex $entry 4 }]

# CHAINS
set total [llength $order]
set start 0
for {set chain 0} {$chain < 4} {incr chain} {
  set length [expr {($total - $start) / (4 - $chain)}]
  set members [concat [lindex $heads $chain] [lrange $order $start [expr {$start + $length - 1}]]]
  set start [expr {$start + $length}]

  # No chain may end on the first stage of a synchronizer.
  set last [lindex $members end]
  if {[regexp {sync\.stage\\?\[0\\?\]} [$last getName]]} {
    set members [lreplace $members end-1 end $last [lindex $members end-1]]
  }

  set previous [pad_net $block u_pad_hdata$chain p2c scan_in_$chain]
  foreach inst $members {
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  set input [[$block findInst [lindex $chain_ends $chain]] findITerm A1]
  set tie_net [$input getNet]
  set tie [[$tie_net getFirstOutput] getInst]
  $tie setDoNotTouch 0
  $input disconnect
  $input connect $previous
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net
  puts "scan chain $chain: [llength $members] flops, HDATA\[$chain\] to [lindex $chain_ends $chain]"
}
