# CLOCK TREE CELL SIZES
# The tree builder gives every cell of a level one size. Here each buffer of
# the clock network is sized for its own load: all start at the smallest size
# of the list, and any buffer with a sink pin over the target slew takes the
# next size, until none is over or it has the largest. A buffer's load then
# falls on its driver too, so the passes repeat until nothing changes.
#
# The target is 0.12 ns at the slow corner on the placement estimate: the
# post-route repair buffers clock pins over 0.18 ns at the slow corner
# (flow/eco_route.tcl), and routing adds wire to the estimate. Sign-off's
# limit is 150 ps at the typical corner, where the same pin is about a
# fifth faster.
#
# Sized: the tree builder's buffers (clkbuf_*), its wire repeaters on clock
# nets, and the buffers beside clock pads, gates and multiplexers. Left as
# they are: the DOTCLK buffer and anything dont-touch.
proc clock_tree_buffers {block} {
  set buffers {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    set name [$inst getName]
    if {[string match *u_dotclk_buffer* $name]} continue
    if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[[$output getNet] getSigType] ne "CLOCK"} continue
    lappend buffers $inst
  }
  return $buffers
}

proc worst_sink_slew {inst} {
  set worst 0.0
  set net [get_nets [[[$inst findITerm X] getNet] getName]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc sta_cell {inst} {
  set cell [get_cells [$inst getName]]
  if {[llength $cell] != 1} {
    error "tree_sizes: [llength $cell] cells are named [$inst getName]"
  }
  return $cell
}

proc size_buffers {block sizes target} {
  set buffers [clock_tree_buffers $block]
  set smallest [lindex $sizes 0]
  foreach inst $buffers {
    if {[[$inst getMaster] getName] ne $smallest} {
      replace_cell [sta_cell $inst] $smallest
    }
  }
  estimate_parasitics -placement
  for {set pass 1} {$pass <= 10} {incr pass} {
    set upsized 0
    set at_largest 0
    foreach inst $buffers {
      if {[worst_sink_slew $inst] <= $target} continue
      set index [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$index == [llength $sizes] - 1} {
        incr at_largest
        continue
      }
      replace_cell [sta_cell $inst] [lindex $sizes [expr {$index + 1}]]
      incr upsized
    }
    estimate_parasitics -placement
    puts "tree_sizes: pass $pass upsized $upsized buffers, $at_largest over $target ns at the largest size"
    if {!$upsized} break
  }
  return $buffers
}

# A buffer still over the target at the largest size drives a long wire, and
# its far sinks get a buffer among them (flow/clock_cell_buffers.tcl), after
# which the sizes are chosen again. Only registers' clock pins count as far
# sinks. A buffer's input slew costs delay, which the tree's balance takes
# up, while a new buffer beside it would only add a stage. Clock gates,
# multiplexers and macros hang on taps (flow/clock_taps.tcl) whose timing
# is chosen for them, and another stage there would undo it.
#
# FAR BY DISTANCE
# The placement estimate misses some long leaf wires. On r42 and r44 the
# post-route repair buffered the same three leaf nets of the lanes' gated
# clocks (lanes[0]'s write and operand gates, lanes[1]'s write gate), each
# with one register 208 to 306 um from its sg13g2_buf_8 or sg13g2_buf_16:
# the routed wires were about twice their half-perimeter (687 um for 349 um
# on r44) and the registers' clock pins read 0.18 to 0.43 ns at the slow
# corner, while the estimate here had kept them under the target. No leaf
# net with all of its registers within 200 um of the driver was buffered on
# either build. So a register's clock pin further than CLOCK_SINK_REACH from
# its driver's output counts as a far sink whatever its estimated slew.
proc distant_clock_sinks {inst reach} {
  set output [$inst findITerm X]
  lassign [$output getAvgXY] placed driver_x driver_y
  if {!$placed} {
    return {}
  }
  set limit [ord::microns_to_dbu $reach]
  set distant {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_slgcp* [$master getName]]} continue
    lassign [$iterm getAvgXY] placed x y
    if {!$placed} continue
    if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
      lappend distant $iterm
    }
  }
  return $distant
}

# ACROSS A MACRO
# A far buffer does not help a register that sits across a macro from its
# leaf driver: the driver still drives the wire round the macro. On r46 the
# two leaf nets that the post-route repair still buffered (lanes[0]'s and
# lanes[1]'s write gates) each ran from a driver just south of band3 to a
# register, or its far buffer, just north of it, 206 and 218 um apart, in
# 727 and 800 um of routed wire; the sinks by the driver read 0.30 and
# 0.19 ns at the slow corner. Each register whose clock pin no L-shaped wire
# reaches from its driver without crossing a macro moves to the nearest
# leaf net of the same clock gate, multiplexer or pad (flow/clock_balance.tcl,
# balance_domain) that reaches it clear of the macros, within
# CLOCK_SINK_REACH of its driver and under the fanout limit. The leaves of
# one gate sit on the same level of its tree, so the register's clock moves
# by the difference between two leaves. A register with no such leaf stays,
# and the distance rule below buffers it.
proc rehome_crossing_sinks {block reach fanout} {
  set boxes [macro_boxes $block]
  set limit [ord::microns_to_dbu $reach]
  # Leaf nets by domain: driver pin, load count
  set leaves [dict create]
  foreach inst [clock_tree_buffers $block] {
    set output [$inst findITerm X]
    set net [$output getNet]
    set registers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      if {[[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock] &&
          ![string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {!$registers} continue
    lassign [$output getAvgXY] placed x y
    if {!$placed} continue
    dict lappend leaves [balance_domain $net] [list $net $x $y]
    dict set load_counts [$net getName] $loads
  }
  set moved 0
  foreach domain [dict keys $leaves] {
    if {$domain eq ""} continue
    foreach leaf [dict get $leaves $domain] {
      lassign $leaf net driver_x driver_y
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match sg13g2_slgcp* [$master getName]]} continue
        lassign [$iterm getAvgXY] placed x y
        if {!$placed || [clear_of_macros $boxes $driver_x $driver_y $x $y]} continue
        set best ""
        foreach other [dict get $leaves $domain] {
          lassign $other other_net other_x other_y
          if {$other_net eq $net || [dict get $load_counts [$other_net getName]] >= $fanout} continue
          set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
          if {$distance > $limit || ![clear_of_macros $boxes $other_x $other_y $x $y]} continue
          if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $other_net $distance]
          }
        }
        if {$best eq ""} {
          puts "tree_sizes: [[$iterm getInst] getName] across a macro from its driver, no leaf of $domain nearby"
          continue
        }
        lassign $best other_net distance
        $iterm disconnect
        $iterm connect $other_net
        dict incr load_counts [$net getName] -1
        dict incr load_counts [$other_net getName]
        foreach changed [list $net $other_net] {
          if {[$changed getWire] ne "NULL"} {
            odb::dbWire_destroy [$changed getWire]
          }
        }
        puts "tree_sizes: [[$iterm getInst] getName] from [$net getName] to [$other_net getName], [format %.0f [ord::dbu_to_microns $distance]] um from its driver"
        incr moved
      }
    }
  }
  return $moved
}

proc size_clock_tree {block sizes target} {
  set reach $::env(CLOCK_SINK_REACH)
  if {$::env(CLOCK_REHOME)} {
    set rehomed [rehome_crossing_sinks $block $reach 8]
    puts "tree_sizes: $rehomed registers moved to a leaf on their side of a macro"
  }
  for {set round 1} {$round <= 4} {incr round} {
    set buffers [size_buffers $block $sizes $target]
    set far_sinks [dict create]
    set distant_count 0
    foreach inst $buffers {
      set net_name [[[$inst findITerm X] getNet] getName]
      set far_pins [dict create]
      foreach iterm [distant_clock_sinks $inst $reach] {
        dict set far_pins [[$iterm getInst] getName]/CLK [list {} $iterm]
        incr distant_count
      }
      if {[[$inst getMaster] getName] eq [lindex $sizes end] && [worst_sink_slew $inst] > $target} {
        foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
          if {[get_property $pin slew_max] <= $target} continue
          if {[get_property $pin lib_pin_name] ne "CLK" || [string match sg13g2_slgcp* [get_property [$pin instance] ref_name]]} continue
          set iterm [sta::sta_to_db_pin $pin]
          dict set far_pins [[$iterm getInst] getName]/CLK [list $pin $iterm]
        }
      }
      if {[dict size $far_pins]} {
        dict set far_sinks $net_name [dict values $far_pins]
      }
    }
    if {$distant_count} {
      puts "tree_sizes: round $round, $distant_count register clock pins over $reach um from their drivers"
    }
    if {![dict size $far_sinks] || $round == 4} break
    set added [buffer_far_clock_sinks $block $far_sinks [lindex $sizes 0] clock_tree_far_buffer_ clock_tree_far_net_]
    estimate_parasitics -placement
    puts "tree_sizes: round $round, $added buffers for the far sinks of [dict size $far_sinks] nets"
  }
  set buffers [clock_tree_buffers $block]
  set counts {}
  foreach inst $buffers {
    dict incr counts [[$inst getMaster] getName]
  }
  puts "tree_sizes: [llength $buffers] clock buffers: [join [lmap {master count} $counts {format %s:%d $master $count}] {, }]"
}
