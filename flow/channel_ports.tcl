# CHANNEL PORT BUFFERS
# The macros block Metal1 to Metal4 and Metal5 runs horizontally, so a net
# cannot cross a macro upright. A net whose pins lie in two channels of one
# macro column, or in a channel and the region above the column, must leave
# through the channel mouths into the spine. The global router does not find
# that detour when the net's bounding box stays inside the column, and such
# nets overflowed by over 15,000 inside the macros. For each of them, every
# column zone that holds loads but not the driver gets a buffer at the spine
# edge of the column, so that each net reaches the spine on its own.
source $::env(JBD_ROOT)/flow/column_zones.tcl
set port_buffer sg13g2_buf_4
estimate_parasitics -placement

# The buffers stand in twelve lines from 15 to 180 um into the spine, so that
# the detours share its vertical tracks.
set spine_offset [ord::microns_to_dbu 15.0]
set spine_step [ord::microns_to_dbu 15.0]
set spine_lines 12

# Clock nets are left to the tree builder.
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}

set core [$block getCoreArea]
set added 0
set split_nets 0
foreach {column macros x0 x1 side} $columns {

  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getBTermCount] > 0} continue
    if {[dict exists $clock_nets [$net getName]]} continue
    set driver ""
    set loads {}
    set fixed {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getInst] isDoNotTouch]} {
        lappend fixed $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [[$driver getInst] isDoNotTouch] || ![llength $loads]} continue
    if {[[[$driver getInst] getMaster] getType] eq "CORE_TIEHIGH" || [[[$driver getInst] getMaster] getType] eq "CORE_TIELOW"} continue

    lassign [point_of $driver] dx dy
    set driver_zone [zone_of $dx $dy $macros $x0 $x1]
    set by_zone [dict create]
    foreach iterm $fixed {
      lassign [point_of $iterm] fx fy
      if {[zone_of $fx $fy $macros $x0 $x1] ni [list spine $driver_zone]} {
        puts "channel_ports: [$net getName] keeps [[$iterm getInst] getName] across the column"
      }
    }
    foreach load $loads {
      lassign [point_of $load] lx ly
      dict lappend by_zone [zone_of $lx $ly $macros $x0 $x1] [list $load $ly]
    }
    set zones [lsort -unique [concat $driver_zone [dict keys $by_zone]]]
    set inner [lsearch -all -inline -not -exact $zones spine]
    if {[llength $inner] < 2} continue

    incr split_nets
    foreach zone [dict keys $by_zone] {
      if {$zone eq "spine" || $zone eq $driver_zone} continue
      if {[string match beside* $zone]} {
        set zone_index [string range $zone 6 end]
        set box [[lindex $macros $zone_index] getBBox]
        set low [$box yMin]
        set high [$box yMax]
      } else {
        lassign [zone_limits $zone $macros $core] low high
      }
      set pins {}
      set ys {}
      foreach entry [dict get $by_zone $zone] {
        lassign $entry load ly
        lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        lappend ys $ly
      }
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set y [expr {min(max($y, $low + 2000), $high - 2000)}]
      set offset [expr {$spine_offset + ($added % $spine_lines) * $spine_step}]
      set spine_x [expr {$side eq "east" ? $x1 + $offset : $x0 - $offset}]
      set name "channel_port_${column}_$added"
      insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [ord::dbu_to_microns $spine_x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net
      incr added
    }
  }
}
puts "channel_ports: $added buffers on $split_nets nets"

# MACRO PIN BUFFERS
# A macro input pin far from its net's driver gets a buffer in front of it.
# The macros' inputs allow 0.595 ns of slew at the slow corner, and on r17
# the BIST read enable of band2 and band3, driven by one channel port buffer
# 400 um away at the spine, reached sign-off with 447 fF on the net and
# 1.74 ns of slew, which the flow's repair did not mend. Pins of one net
# within one zone of a column share a buffer at their centre, 6 um into the
# channel: the row that abuts a macro edge is left alone, since the macro's
# N-well reaches its edge (the NW.b1 marker of r17 lay between band1 and two
# buffers in that row).
set pin_buffer sg13g2_buf_4
set pin_reach [ord::microns_to_dbu 250.0]
set pin_inset [ord::microns_to_dbu 6.0]
set pin_buffers 0
set pin_groups [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getBTermCount] > 0} continue
    if {[dict exists $clock_nets [$net getName]]} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "" || [[$driver getInst] isDoNotTouch]} continue
    set driver_type [[[$driver getInst] getMaster] getType]
    if {$driver_type eq "CORE_TIEHIGH" || $driver_type eq "CORE_TIELOW"} continue
    lassign [point_of $driver] dx dy
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($px - $dx) + abs($py - $dy) <= $pin_reach} continue
    # The pin's side of its macro sets the inset
    set macro_box [$inst getBBox]
    if {$py - [$macro_box yMin] < [$macro_box yMax] - $py} {
      set by [expr {[$macro_box yMin] - $pin_inset}]
    } else {
      set by [expr {[$macro_box yMax] + $pin_inset}]
    }
    set zone "open"
    foreach {column macros x0 x1 side} $columns {
      set z [zone_of $px $by $macros $x0 $x1]
      if {$z ne "spine"} { set zone "$column $z" }
    }
    dict lappend pin_groups [list [$net getName] $zone] [list $iterm $px $by]
  }
}
foreach key [dict keys $pin_groups] {
  lassign $key net_name zone
  set entries [dict get $pin_groups $key]
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach entry $entries {
    lassign $entry iterm px by
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    incr sum_x $px
    incr sum_y $by
  }
  set x [expr {$sum_x / [llength $entries]}]
  set y [expr {$sum_y / [llength $entries]}]
  set name "macro_pin_buffer_$pin_buffers"
  insert_buffer -buffer_cell $pin_buffer -net [get_nets $net_name] -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name ${name}_net
  puts "channel_ports: $name before [llength $pins] macro pins of $net_name ($zone)"
  incr pin_buffers
}
puts "channel_ports: $pin_buffers macro pin buffers"

# The new buffers join the supply nets.
global_connect
