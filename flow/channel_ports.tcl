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

# Clock nets are left to the tree builder and to flow/tree_zones.tcl.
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

# The new buffers join the supply nets.
global_connect
