# CLOCK TAPS
# Some clock pins need their edge earlier than the tree builder gives it, for
# a reason that it cannot see. Such pins move to a buffer (a tap) on one of
# their own net's ancestors in the tree, the one whose arrival best meets the
# pins' target. Arrivals are the timer's late ones at the slow corner on the
# placement estimate, and a tap is taken to add TAP_DELAY to its net's
# arrival.
proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {!$count} {
    error "clock_taps: median of no values"
  }
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

proc pin_arrival {pin} {
  get_property $pin arrival_max_rise
}

# Ungated nets from a pin's own up to the clock pad's buffer, each with its
# driver and the driver's output arrival. The walk goes up through buffers
# and through clock gates by their clock input, and a net below a gate is
# never a candidate, since a tap there would gate its pins too.
proc tree_ancestors {iterm} {
  set entries {}
  set gates 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} break
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      incr gates
      set net [[$driver_inst findITerm CLK] getNet]
      continue
    }
    if {![regexp {^sg13g2_buf_[0-9]+$} $master]} break
    lappend entries [list $gates $net $driver_inst [pin_arrival [get_pins [$driver_inst getName]/X]]]
    set net [[$driver_inst findITerm A] getNet]
  }
  set candidates [lmap entry $entries { if {[lindex $entry 0] == $gates} { lrange $entry 1 end } else { continue } }]
  if {![llength $candidates]} {
    error "clock_taps: no ungated buffer above [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $candidates
}

# The candidate whose arrival plus the tap comes closest to the target
proc nearest_candidate {candidates target tap_delay} {
  set best ""
  foreach candidate $candidates {
    set error [expr {abs([lindex $candidate 2] + $tap_delay - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $candidate]
    }
  }
  return [lindex $best 1]
}

# The candidate whose arrival plus the tap comes closest to the target from
# below, or the earliest one if none is early enough
proc tap_candidate {candidates target tap_delay} {
  set best ""
  foreach candidate $candidates {
    set arrival [expr {[lindex $candidate 2] + $tap_delay}]
    if {$arrival > $target} continue
    if {$best eq "" || $arrival > [lindex $best 2] + $tap_delay} {
      set best $candidate
    }
  }
  if {$best eq ""} {
    foreach candidate $candidates {
      if {$best eq "" || [lindex $candidate 2] < [lindex $best 2]} {
        set best $candidate
      }
    }
  }
  return $best
}

# A tap stands beside the net's driver and drives the wire to its pins, which
# would otherwise load the tree's upper nets: taps halfway to their pins
# (e25) put the median register 0.35 ns later than taps at the driver (e23).
proc insert_tap {block iterms net driver_inst name} {
  regsub -all {[^A-Za-z0-9_]+} $name _ name
  insert_clock_buffer $block sg13g2_buf_16 clock_tap_$name clock_tap_net_$name \
    {*}[$driver_inst getLocation] $net $iterms
  estimate_parasitics -placement
}

# Clock pins of registers behind a net, through buffers and inverters
proc registers_behind {net_name} {
  set registers {}
  set pending [list $net_name]
  while {[llength $pending]} {
    set net_name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
        set output [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
        if {$output ne "NULL"} { lappend pending [$output getName] }
      } else {
        lappend registers $pin
      }
    }
  }
  return $registers
}

# Clock pins of the registers that capture a macro's outputs, found through
# the logic between them
proc capture_clock_pins {outputs} {
  set pins {}
  set visited {}
  set pending [lmap iterm $outputs { list [$iterm getNet] 0 }]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $visited [$net getName]] || $depth > 8} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL"} {
        if {[[$iterm getMTerm] getName] ne "CLK" && [$clock getNet] ne "NULL"} {
          foreach pin [get_pins -of_objects [get_nets [[$clock getNet] getName]] -filter "direction == input"] {
            if {[sta::sta_to_db_inst [$pin instance]] eq $inst} { lappend pins $pin }
          }
        }
        continue
      }
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { lappend pending [list [$term getNet] [expr {$depth + 1}]] }
      }
    }
  }
  return $pins
}

# BRANCH TAPS
# A clock gate or a clock multiplexer starts a branch of its own: the gate's
# buffer or the multiplexer's buffer, and a tree below it. The tree builder
# takes the gate's or multiplexer's clock input for one more sink of CLK's
# macro tree, so the registers behind it come last: on the tree stage of e12
# the collar capture registers arrived at 2.9 ns against a median of 2.4 ns
# for the ungated registers (slow corner). In shift mode the HCLK and SCLK
# trees run on CLK through input A1 of their multiplexers, and came 0.5 ns
# after the CLK registers on e15. Each such input is tapped so that the
# median of the registers behind it lands on the median of the other CLK
# registers. The registers' arrival through a multiplexer is taken as that
# through A1, which holds while CLK reaches A1 after HCLK or SCLK reaches A0.
proc tap_clock_branches {block tap_delay} {
  set branches {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      lappend branches [list $inst CLK GCLK]
    } elseif {[$inst getName] in {u_core.u_hclk_mux.u_mux u_core.u_sclk_mux.u_mux}} {
      lappend branches [list $inst A1 X]
    }
  }
  set branch_pins {}
  foreach branch $branches {
    lassign $branch inst input output
    dict set branch_pins [$inst getName] [registers_behind [[[$inst findITerm $output] getNet] getName]]
  }
  set all_branch [concat {*}[dict values $branch_pins]]
  set clk_arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock CLK] {
    if {$pin in $all_branch} continue
    if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} continue
    set arrival [pin_arrival $pin]
    if {$arrival ne "" && $arrival ne "INF" && $arrival < 20.0} {
      lappend clk_arrivals $arrival
    }
  }
  set target [median $clk_arrivals]

  set taps 0
  foreach branch $branches {
    lassign $branch inst input output
    set registers [dict get $branch_pins [$inst getName]]
    if {![llength $registers]} continue
    set iterm [$inst findITerm $input]
    set offset [expr {[median [lmap pin $registers { pin_arrival $pin }]] \
      - [pin_arrival [get_pins [$inst getName]/$input]]}]
    lassign [nearest_candidate [tree_ancestors $iterm] [expr {$target - $offset}] $tap_delay] net driver_inst arrival
    if {[$net getName] eq [[$iterm getNet] getName]} continue
    insert_tap $block [list $iterm] $net $driver_inst "[$inst getName]_$input"
    incr taps
    puts [format "clock_taps: %s/%s on %s (%.3f ns), branch %.3f ns, CLK median %.3f ns" \
      [$inst getName] $input [$net getName] $arrival $offset $target]
  }
  return $taps
}

# Arrivals for the branch taps are read with TEST held high, as in shift
# mode: the multiplexers then pass CLK alone, and the HCLK and SCLK
# registers' arrival is CLK's through A1. With TEST free, as the flow's
# constraints leave it, their late arrival was HCLK's or SCLK's through A0,
# and on e32 and e33 the taps put the HCLK registers 0.25 ns after the CLK
# median in shift mode. Clock gates pass CLK either way.
proc in_test_mode {script} {
  set_case_analysis 1 [get_ports TEST]
  set code [catch {uplevel 1 $script} result options]
  unset_case_analysis [get_ports TEST]
  return -options $options $result
}

# MACRO CLOCK TAPS
# An SRAM's read data is captured by registers on the same tree, so its
# clock pins need a lead over those registers: the band read has 0.37 ns at
# the slow corner before on-chip variation (doc/plan.rst). The tree builder
# puts the macros' clock pins on a sparse tree of their own with the clock
# gates, whose long nets left the band macros' pins later than their capture
# registers' on the tree stage of e11. So the macros' clock pins leave the
# clock net before the tree is built, and are hung afterwards on a tap fed
# from the ancestor of the earliest capture register's branch whose arrival
# gives the macro its lead from LEADS.
proc park_macro_clocks {block} {
  set ::jbd_parked_macro_clocks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![string match *CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      lappend ::jbd_parked_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  return [llength $::jbd_parked_macro_clocks]
}

# A macro's tap drives a chain of clock buffers from its net's driver to the
# macro's clock pins: on r39 a single tap beside the driver drove up to
# 1.5 mm of wire, the pins' slew reached 0.96 ns on the tree stage, and the
# post-route repair buffered ten of the eleven macros (runs/r39_candidate.rst).
# The chain's buffers stand at most SPACING apart along its path, the last one
# beside the pins just outside the macro. The chain's stage count sets the
# arrival that a candidate net must give: a tap's arrival is taken as its
# net's plus STAGE_DELAY for each buffer of the chain.
#
# The path crosses no macro where it can: a wire over a macro can only use
# Metal5, which is closed along the macros' pin edges (flow/global_route.tcl),
# so the router takes it round the macro's end. On e32 the chain of gray0 ran
# down the gray column across four macros and reached the pins 0.78 ns later
# at global route than on the tree stage. The paths tried are the two L
# shapes and the Z shapes through the middle of the core in either
# direction; the one with the fewest macros crossed wins, then the shortest.
# The macros' outlines, read once: the macros are placed and fixed.
proc macro_boxes {block} {
  if {[info exists ::jbd_macro_boxes]} {
    return $::jbd_macro_boxes
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set ::jbd_macro_boxes $boxes
  return $boxes
}

# Macros that an axis-parallel segment passes through
proc segment_crossings {boxes x0 y0 x1 y1} {
  set crossed 0
  set low_x [expr {min($x0, $x1)}]
  set high_x [expr {max($x0, $x1)}]
  set low_y [expr {min($y0, $y1)}]
  set high_y [expr {max($y0, $y1)}]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$high_x > $bx0 && $low_x < $bx1 && $high_y > $by0 && $low_y < $by1} { incr crossed }
  }
  return $crossed
}

proc path_crossings {boxes path} {
  set crossed 0
  for {set index 1} {$index < [llength $path]} {incr index} {
    lassign [lindex $path [expr {$index - 1}]] x0 y0
    lassign [lindex $path $index] x1 y1
    incr crossed [segment_crossings $boxes $x0 $y0 $x1 $y1]
  }
  return $crossed
}

proc path_length {path} {
  set length 0
  for {set index 1} {$index < [llength $path]} {incr index} {
    lassign [lindex $path [expr {$index - 1}]] x0 y0
    lassign [lindex $path $index] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# An L-shaped connection between two points that crosses no macro, if either
# does
proc clear_of_macros {boxes x0 y0 x1 y1} {
  expr {[path_crossings $boxes [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]] == 0 ||
        [path_crossings $boxes [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]] == 0}
}

proc chain_path {block x0 y0 x1 y1} {
  set boxes [macro_boxes $block]
  set core [$block getCoreArea]
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set paths [list \
    [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]] \
    [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]] \
    [list [list $x0 $y0] [list $middle_x $y0] [list $middle_x $y1] [list $x1 $y1]] \
    [list [list $x0 $y0] [list $x0 $middle_y] [list $x1 $middle_y] [list $x1 $y1]]]
  set best ""
  foreach path $paths {
    set score [list [path_crossings $boxes $path] [path_length $path]]
    if {$best eq "" || [lindex $score 0] < [lindex $best 0] ||
        ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
      set best [list {*}$score $path]
    }
  }
  return $best
}

# Buffer points along the best path, at most SPACING apart, from its start
# up to (not including) its end
proc chain_points {block x0 y0 x1 y1 spacing} {
  lassign [chain_path $block $x0 $y0 $x1 $y1] crossed length path
  set segments [expr {max(1, int(ceil(double($length) / $spacing)))}]
  set points {}
  for {set index 0} {$index < $segments} {incr index} {
    set along [expr {double($length) * $index / $segments}]
    for {set leg 1} {$leg < [llength $path]} {incr leg} {
      lassign [lindex $path [expr {$leg - 1}]] ax ay
      lassign [lindex $path $leg] bx by
      set leg_length [expr {abs($bx - $ax) + abs($by - $ay)}]
      if {$along <= $leg_length || $leg == [llength $path] - 1} {
        set fraction [expr {$leg_length > 0 ? min(1.0, $along / $leg_length) : 0.0}]
        lappend points [list [expr {round($ax + ($bx - $ax) * $fraction)}] [expr {round($ay + ($by - $ay) * $fraction)}]]
        break
      }
      set along [expr {$along - $leg_length}]
    }
  }
  return $points
}

# The point just outside a macro's edge nearest to a pin location
proc beside_macro {inst x y} {
  set box [$inst getBBox]
  set gap [ord::microns_to_dbu 6.0]
  set distances [list \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y]]
  lassign [lindex [lsort -integer -index 0 $distances] 0] distance px py
  return [list $px $py]
}

proc insert_tap_chain {block iterms net driver_inst name spacing end_x end_y} {
  regsub -all {[^A-Za-z0-9_]+} $name _ name
  lassign [$driver_inst getLocation] start_x start_y
  set points [chain_points $block $start_x $start_y $end_x $end_y $spacing]
  lappend points [list $end_x $end_y]
  # Built from the pins back to the tap, so that each buffer takes the
  # next one as its load.
  set loads $iterms
  set index [llength $points]
  foreach point [lreverse $points] {
    incr index -1
    lassign $point px py
    set buffer [insert_clock_buffer $block sg13g2_buf_16 clock_tap_${name}_$index clock_tap_net_${name}_$index \
      $px $py $net $loads]
    set loads [list [$buffer findITerm A]]
  }
  estimate_parasitics -placement
  return [llength $points]
}

# The centre of a macro's clock pins, and the point beside the macro nearest
# to it
proc macro_clock_point {block name iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  return [list $x $y {*}[beside_macro [$block findInst $name] $x $y]]
}

proc inside_macro {block x y} {
  foreach box [macro_boxes $block] {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}

# Macros whose clock pins face each other across one channel (within
# GROUP_REACH) share a chain, whose last buffer stands in the channel between
# their pins: with a chain for each macro, seven chains started at the clock
# pad's buffer on e32, and its net's load put every register later.
proc hang_macro_clocks {block leads tap_delay {spacing_um 0} {stage_delay 0} {group_reach_um 250}} {
  if {![info exists ::jbd_parked_macro_clocks]} {
    return 0
  }
  set spacing [ord::microns_to_dbu $spacing_um]
  set group_reach [ord::microns_to_dbu $group_reach_um]
  set parked {}
  foreach entry $::jbd_parked_macro_clocks {
    lassign $entry name pin_name net_name
    dict lappend parked $name [[$block findInst $name] findITerm $pin_name]
  }
  set macros {}
  dict for {name clock_iterms} $parked {
    if {![dict exists $leads $name]} {
      error "clock_taps: no lead for $name"
    }
    set lead [dict get $leads $name]
    set outputs {}
    foreach iterm [[$block findInst $name] getITerms] {
      if {[string match ?_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend outputs $iterm }
    }
    set first ""
    # In name order, so that a tie goes the same way in every run.
    foreach pin [lsort -unique -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [capture_clock_pins $outputs]] {
      set arrival [pin_arrival $pin]
      if {$first eq "" || $arrival < [lindex $first 1]} {
        set first [list $pin $arrival]
      }
    }
    if {$first eq ""} {
      error "clock_taps: no register captures $name"
    }
    lassign $first capture capture_arrival
    lappend macros [list $name $clock_iterms $capture [expr {$capture_arrival - $lead}] \
      {*}[macro_clock_point $block $name $clock_iterms] $capture_arrival $lead]
  }
  set groups {}
  foreach macro $macros {
    lassign $macro name clock_iterms capture target pin_x pin_y
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex [lindex $groups $index] 0] - - - - first_x first_y
      if {$spacing > 0 && abs($pin_x - $first_x) + abs($pin_y - $first_y) <= $group_reach} {
        lset groups $index [concat [lindex $groups $index] [list $macro]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $macro]
    }
  }

  # The chains may also start at a root of their own beside the clock pad's
  # buffer, fed from the pad like that buffer: on e33 the chains that started
  # at the pad buffer's net raised its arrival, and every register's, by
  # 0.12 ns, and the macros of the far channels still came too late for
  # their leads.
  set root_candidate {}
  if {$spacing > 0} {
    set pad_buffer [$block findInst clock_pad_buffer_clk]
    if {$pad_buffer eq "NULL"} {
      error "clock_taps: no clock_pad_buffer_clk for the macros' root"
    }
    set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_macro_root]
    $root setLocation {*}[$pad_buffer getLocation]
    $root setPlacementStatus PLACED
    set root_net [odb::dbNet_create $block clock_macro_root_net]
    $root_net setSigType CLOCK
    [$root findITerm A] connect [[$pad_buffer findITerm A] getNet]
    [$root findITerm X] connect $root_net
    estimate_parasitics -placement
    set root_candidate [list $root_net $root [pin_arrival [get_pins clock_macro_root/X]]]
  }

  set taps 0
  foreach group $groups {
    set reference [lindex [lsort -real -index 3 $group] 0]
    lassign $reference - - capture target
    set candidates [tree_ancestors [sta::sta_to_db_pin $capture]]
    if {[llength $root_candidate]} {
      # With the root, the pad buffer's own net takes no chain.
      set candidates [lmap candidate $candidates {
        if {[[lindex $candidate 0] getName] eq "clock_pad_net_clk"} continue
        set candidate
      }]
      lappend candidates $root_candidate
    }
    set iterms [concat {*}[lmap macro $group { lindex $macro 1 }]]
    set names [lmap macro $group { lindex [split [lindex $macro 0] .] 1 }]
    if {$spacing > 0} {
      if {[llength $group] == 1} {
        lassign $reference - - - - - - end_x end_y
      } else {
        set end_x [expr {([lindex $group 0 4] + [lindex $group 1 4]) / 2}]
        set end_y [expr {([lindex $group 0 5] + [lindex $group 1 5]) / 2}]
        if {[inside_macro $block $end_x $end_y]} {
          lassign $reference - - - - - - end_x end_y
        }
      }
      # The chain's stage count depends on the distance from each candidate's
      # driver, so each candidate is judged with its own.
      set judged {}
      foreach candidate $candidates {
        lassign $candidate candidate_net candidate_driver candidate_arrival
        lassign [$candidate_driver getLocation] cx cy
        lassign [chain_path $block $cx $cy $end_x $end_y] crossed length
        set stages [expr {max(1, int(ceil(double($length) / $spacing))) + 1}]
        lappend judged [list $candidate_net $candidate_driver [expr {$candidate_arrival + $stages * $stage_delay}]]
      }
      lassign [tap_candidate $judged $target 0.0] net driver_inst predicted
      set stages [insert_tap_chain $block $iterms $net $driver_inst [join $names _] $spacing $end_x $end_y]
    } else {
      lassign [tap_candidate $candidates $target $tap_delay] net driver_inst arrival
      insert_tap $block $iterms $net $driver_inst [join $names _]
      set stages 1
    }
    incr taps
    foreach macro $group {
      lassign $macro name - - - - - - - capture_arrival lead
      set pin_arrival [pin_arrival [get_pins $name/A_CLK]]
      puts [format "clock_taps: %s on %s, %d buffers, pins at %.3f ns, first capture at %.3f ns, lead %.3f ns for %.3f ns" \
        $name [$net getName] $stages $pin_arrival $capture_arrival [expr {$capture_arrival - $pin_arrival}] $lead]
    }
  }
  if {[llength $root_candidate] && [llength [[lindex $root_candidate 0] getITerms]] == 1} {
    # No chain took the root.
    set root [lindex $root_candidate 1]
    [$root findITerm A] disconnect
    [$root findITerm X] disconnect
    odb::dbNet_destroy [lindex $root_candidate 0]
    odb::dbInst_destroy $root
    estimate_parasitics -placement
  }
  return $taps
}
