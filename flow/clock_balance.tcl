# LEAF BALANCE
# The tree builder balances its branches by their levels, not by their
# wires. On r39 the CLK registers arrived at 2.065 to 2.308 ns for all but
# 227 of them (sign-off, slow corner), and those came up to 2.938 ns behind
# long branch wires (the drain and the band ports' capture registers, behind
# a level-4 net of 0.416 pF). And a macro's capture registers, on the
# ordinary tree, came too early for the macro's lead over them.
#
# Here a leaf buffer (one that drives register clock pins) whose registers
# arrive outside their window moves its input to another clock net that
# passes within REACH of it, one whose arrival there brings the registers
# into the window: the input wire stays short, and the tree's upper nets
# keep their loads. Arrivals are the timer's late ones at the slow corner on
# the placement estimate (flow/layer_rc.tcl), and a net's arrival near the
# leaf is taken from its sink pin nearest to the leaf. A candidate net:
# - has a clock buffer for its driver, and below it the same clock gate, or
#   none, as the leaf (a leaf behind a clock multiplexer stays where it is);
# - does not lie in the leaf's own subtree;
# - drives fewer than FANOUT sinks;
# - is no macro's chain (flow/clock_taps.tcl).
# Each round moves every leaf that has a candidate, then the parasitics are
# estimated again, since each move adds a load to its new net.

# A buffer whose input wire crosses a macro may move by at most this much
set ::jbd_balance_crossing_shift 0.10


# The clock gate, multiplexer or pad above a net, found through buffers
proc balance_domain {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc balance_pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc balance_sta_pin {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock_balance: the timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

proc balance_arrival {iterm} {
  set arrival [get_property [balance_sta_pin $iterm] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival > 20.0} {
    return ""
  }
  return $arrival
}


proc balance_clock_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[string match clock_tap_net_u_* [$net getName]] || [$net getName] eq "clock_macro_root_net"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    if {![regexp {^sg13g2_buf_[0-9]+$} [[[$driver getInst] getMaster] getName]]} continue
    if {[[$driver getInst] isDoNotTouch]} continue
    lappend nets $net
  }
  return $nets
}

# One round. WINDOWS maps a register clock pin's full name to its own
# window; others get the default. Each buffer's shift window is that of its
# subtree's registers, found from the leaves up.
proc balance_round {block default_low default_high windows reach fanout} {
  set reach_dbu [ord::microns_to_dbu $reach]
  set boxes [macro_boxes $block]
  set nets [balance_clock_nets $block]
  set samples {}
  set domains {}
  set driver_of {}
  set children {}
  set own_low {}
  set own_high {}
  foreach net $nets {
    set name [$net getName]
    set domain [balance_domain $net]
    dict set domains $name $domain
    set sinks 0
    set low -1e9
    set high 1e9
    set kids {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set driver_of $name [$iterm getInst]
        continue
      }
      if {![$iterm isInputSignal]} continue
      incr sinks
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set arrival [balance_arrival $iterm]
      if {[regexp {^sg13g2_buf_[0-9]+$} [$master getName]]} {
        set below [[$inst findITerm X] getNet]
        if {$below ne "NULL"} { lappend kids [$below getName] }
      } elseif {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK" && [$master getName] ne "sg13g2_slgcp_1" && $arrival ne ""} {
        set full [get_full_name [balance_sta_pin $iterm]]
        if {[dict exists $windows $full]} {
          lassign [dict get $windows $full] pin_low pin_high
        } else {
          set pin_low $default_low
          set pin_high $default_high
        }
        set low [expr {max($low, $pin_low - $arrival)}]
        set high [expr {min($high, $pin_high - $arrival)}]
      }
      if {$arrival ne ""} {
        lassign [balance_pin_center $iterm] x y
        lappend samples [list $x $y $arrival $net $domain]
      }
    }
    dict set children $name $kids
    dict set own_low $name $low
    dict set own_high $name $high
    dict set sink_count $name $sinks
  }
  # Shift windows from the leaves up: a buffer's registers arrive later by
  # the same amount as its input.
  set window_of {}
  proc balance_window {name} {
    upvar window_of window_of children children own_low own_low own_high own_high
    if {[dict exists $window_of $name]} { return [dict get $window_of $name] }
    set low [dict get $own_low $name]
    set high [dict get $own_high $name]
    foreach kid [dict get $children $name] {
      if {![dict exists $own_low $kid]} continue
      lassign [balance_window $kid] kid_low kid_high
      set low [expr {max($low, $kid_low)}]
      set high [expr {min($high, $kid_high)}]
    }
    dict set window_of $name [list $low $high]
    return [list $low $high]
  }
  # Parent of each net: the net at its driver's input
  set parent {}
  dict for {name driver} $driver_of {
    set input [$driver findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      dict set parent $name [[$input getNet] getName]
    }
  }

  # Buffers are taken from the root down, and a buffer below one that moves
  # in this round waits for the next.
  set ordered {}
  foreach net $nets {
    set name [$net getName]
    if {[string match *_mux.u_mux [dict get $domains $name]]} continue
    if {![dict exists $driver_of $name]} continue
    set leaf [dict get $driver_of $name]
    set input_arrival [balance_arrival [$leaf findITerm A]]
    if {$input_arrival eq ""} continue
    lappend ordered [list $input_arrival $net $leaf]
  }
  set moves {}
  set moved_roots {}
  foreach entry [lsort -real -index 0 $ordered] {
    lassign $entry input_arrival net leaf
    set name [$net getName]
    # Skip a buffer below one that moves in this round
    set above $name
    set skip 0
    for {set depth 0} {$depth < 40 && [dict exists $parent $above]} {incr depth} {
      set above [dict get $parent $above]
      if {[dict exists $moved_roots $above]} { set skip 1; break }
    }
    if {$skip} continue
    set domain [dict get $domains $name]
    set input [$leaf findITerm A]
    set input_net [$input getNet]
    lassign [balance_window $name] low high
    # A buffer whose input wire must cross a macro moves to a net that it
    # can reach without one, at about the same arrival: the estimate does
    # not see the router's way round the macro (on r39, a level-4 net of the
    # right column with 0.416 pF routed, and its registers 0.45 ns later at
    # sign-off than on the tree stage).
    lassign [balance_pin_center $input] lx ly
    set crossing 0
    if {[dict exists $driver_of [$input_net getName]]} {
      lassign [balance_pin_center [[dict get $driver_of [$input_net getName]] findITerm X]] dx dy
      if {![clear_of_macros $boxes $dx $dy $lx $ly]} { set crossing 1 }
    }
    if {$crossing} {
      set low [expr {max($low, -$::jbd_balance_crossing_shift)}]
      set high [expr {min($high, $::jbd_balance_crossing_shift)}]
    } elseif {$low <= 0.0 && $high >= 0.0} {
      # Every register in its window
      continue
    }
    if {$low > $high} {
      # A subtree whose registers cannot all fit is left to its branches.
      continue
    }
    set wanted [expr {($low + $high) / 2.0}]
    set best ""
    foreach sample $samples {
      lassign $sample x y arrival candidate candidate_domain
      set distance [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$distance > $reach_dbu} continue
      set shift [expr {$arrival - $input_arrival}]
      if {$shift < $low || $shift > $high} continue
      if {$candidate eq $input_net || $candidate_domain ne $domain} continue
      set candidate_name [$candidate getName]
      if {[dict get $sink_count $candidate_name] >= $fanout} continue
      set score [expr {abs($shift - $wanted)}]
      if {$best ne "" && $score >= [lindex $best 0]} continue
      # The candidate must not lie in the buffer's own subtree.
      set above $candidate_name
      set inside [expr {$above eq $name}]
      for {set depth 0} {!$inside && $depth < 40 && [dict exists $parent $above]} {incr depth} {
        set above [dict get $parent $above]
        if {$above eq $name} { set inside 1 }
      }
      if {$inside} continue
      if {![clear_of_macros $boxes $lx $ly $x $y]} continue
      set best [list $score $candidate $shift $distance]
    }
    if {$best eq ""} {
      lappend moves [list $leaf "" 0 0 $low $high]
      continue
    }
    lassign $best score candidate shift distance
    lappend moves [list $leaf $candidate $shift $distance $low $high]
    dict set moved_roots $name 1
  }
  set moved 0
  set stuck 0
  set added {}
  foreach move $moves {
    lassign $move leaf candidate shift distance low high
    if {$candidate eq ""} {
      incr stuck
      continue
    }
    # A net takes at most one new load in a round, so that its sink count
    # stays under the fanout limit.
    if {[dict exists $added [$candidate getName]]} continue
    dict set added [$candidate getName] 1
    set input [$leaf findITerm A]
    $input disconnect
    $input connect $candidate
    incr moved
    puts [format "clock_balance: %s onto %s, %.3f ns, %.0f um" [$leaf getName] [$candidate getName] $shift [ord::dbu_to_microns $distance]]
  }
  estimate_parasitics -placement
  return [list $moved $stuck]
}

proc balance_clock_leaves {block default_low default_high windows reach fanout rounds} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [balance_round $block $default_low $default_high $windows $reach $fanout] moved stuck
    puts "clock_balance: round $round moved $moved clock buffers, $stuck outside their window without a net in reach"
    flush stdout
    incr total $moved
    if {!$moved} break
  }
  return $total
}

# Clock pins of the registers that launch a macro's inputs, found back
# through the logic in front of them
proc launch_clock_pins {inputs} {
  set pins {}
  set visited {}
  set pending [lmap iterm $inputs { list [$iterm getNet] 0 }]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $visited [$net getName]] || $depth > 8} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL"} {
        lappend pins [balance_sta_pin $clock]
        continue
      }
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { lappend pending [list [$term getNet] [expr {$depth + 1}]] }
      }
    }
  }
  return $pins
}

# Windows for the registers that capture each macro's outputs: no earlier
# than the macro's clock pins plus its lead and MARGIN, and no later than
# HIGH. The registers that launch a macro's inputs get no later than they
# are, since each step later is lost from the input's setup: on e38 the
# band0 capture registers went later for the lead, and the registers that
# drive band0's A_MEN with them, and global routing's repair ended 0.077 ns
# short there.
proc macro_capture_windows {block leads margin low high} {
  set windows {}
  dict for {name lead} $leads {
    set macro [$block findInst $name]
    if {$macro eq "NULL"} {
      error "clock_balance: no macro $name"
    }
    set outputs {}
    set clocks {}
    foreach iterm [$macro getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {[string match ?_DOUT* $pin_name] && [$iterm getNet] ne "NULL"} { lappend outputs $iterm }
      if {[string match ?_CLK $pin_name] && [$iterm getNet] ne "NULL"} { lappend clocks $iterm }
    }
    set clock_arrival 0.0
    foreach iterm $clocks {
      set clock_arrival [expr {max($clock_arrival, [balance_arrival $iterm])}]
    }
    foreach pin [capture_clock_pins $outputs] {
      set full [get_full_name $pin]
      set capture_low [expr {$clock_arrival + $lead + $margin}]
      if {[dict exists $windows $full]} {
        set capture_low [expr {max($capture_low, [lindex [dict get $windows $full] 0])}]
      }
      dict set windows $full [list $capture_low $high]
    }
    dict set inputs_of $name [lmap iterm [$macro getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match *CLK $pin_name]} { set iterm } else { continue }
    }]
  }
  foreach name [dict keys $leads] {
    foreach pin [launch_clock_pins [dict get $inputs_of $name]] {
      set full [get_full_name $pin]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF"} continue
      if {[dict exists $windows $full]} {
        lassign [dict get $windows $full] pin_low pin_high
      } else {
        set pin_low $low
        set pin_high $high
      }
      dict set windows $full [list $pin_low [expr {min($pin_high, $arrival)}]]
    }
  }
  return $windows
}

# MACRO CROSSINGS
# The tree builder runs without its obstruction handling (doc/plan.rst), so
# a wire from a branch buffer to its load may cross a macro, which the
# router can only pass on Metal5 away from the macro's pin edge, and so
# takes round the macro's end. On e33 the level-1 net from the channel of
# band2 and band3 to a level-2 buffer just above band3 crossed band3: the
# estimate saw 270 um, global routing a detour with 0.80 ns of slew and
# 0.42 ns of wire delay, and 1,300 registers behind it came 0.6 ns later
# than their neighbours. Each clock buffer whose input or output wires cross
# a macro moves, by the least distance, to a place just outside a macro's
# edge from which none of its wires crosses one, if there is such a place
# within REACH.
proc buffer_connections_clear {boxes inst x y} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      # A macro's own clock pin lies on its edge.
      if {[[[$other getInst] getMaster] isBlock]} continue
      # Only the wires between the buffer and the net's driver, or its loads
      if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
      lassign [balance_pin_center $other] ox oy
      if {![clear_of_macros $boxes $x $y $ox $oy]} { return 0 }
    }
  }
  return 1
}

proc uncross_clock_buffers {block reach} {
  if {$reach <= 0} {
    return 0
  }
  set boxes [macro_boxes $block]
  set reach_dbu [ord::microns_to_dbu $reach]
  set gap [ord::microns_to_dbu 3.0]
  set moved 0
  set stuck {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} continue
    # The macros' chains have paths of their own (flow/clock_taps.tcl).
    if {[string match clock_tap_u_* [$inst getName]] || [string match clock_macro_root* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    lassign [$inst getLocation] x y
    if {[buffer_connections_clear $boxes $inst $x $y]} continue
    # Places just outside each macro edge, in line with the buffer
    set places {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      foreach place [list [list [expr {$bx0 - $gap - 20000}] $y] [list [expr {$bx1 + $gap}] $y] \
                          [list $x [expr {$by0 - $gap - 5000}]] [list $x [expr {$by1 + $gap}]]] {
        lassign $place px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance <= $reach_dbu} { lappend places [list $distance $px $py] }
      }
    }
    set done 0
    foreach place [lsort -integer -index 0 $places] {
      lassign $place distance px py
      if {[inside_macro $block $px $py]} continue
      if {![buffer_connections_clear $boxes $inst $px $py]} continue
      $inst setLocation $px $py
      incr moved
      set done 1
      puts [format "clock_balance: %s moved %.0f um clear of the macros" [$inst getName] [ord::dbu_to_microns $distance]]
      break
    }
    if {!$done} { lappend stuck $inst }
  }

  # A buffer that cannot move clear of the macros, and whose input wire
  # crosses one, takes its input from a repeater at a waypoint that both its
  # net's driver and it reach without a crossing: a place beside the end of
  # a macro, in line with the buffer or with the driver. Buffers of one net
  # that share a waypoint share its repeater. A net with one crossing
  # branch is routed round the macro as a whole, so its other loads came
  # late too: on e38 the level-4 net of the band2 and band3 channel still
  # fed two level-6 buffers in the band0 and band1 channel across band1 and
  # band2, and a third load, moved clear, reached 1.08 ns of slew at global
  # route.
  set repeaters 0
  set still {}
  set waypoint_buffers {}
  foreach inst $stuck {
    set input [$inst findITerm A]
    set net [$input getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    lassign [balance_pin_center $input] bx by
    if {$driver eq "" || [clear_of_macros $boxes {*}[balance_pin_center $driver] $bx $by]} {
      lappend still [$inst getName]
      continue
    }
    lassign [balance_pin_center $driver] dx dy
    set best ""
    # A waypoint keeps 50 um from the core's edge: the strip between the
    # band column and the east edge of the core is 20 um wide.
    set core [$block getCoreArea]
    set margin [ord::microns_to_dbu 50.0]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      foreach wx [list [expr {$x0 - $gap - 20000}] [expr {$x1 + $gap}]] {
        foreach wy [list $by $dy] {
          if {$wx < [$core xMin] + $margin || $wx > [$core xMax] - $margin ||
              $wy < [$core yMin] + $margin || $wy > [$core yMax] - $margin} continue
          if {[inside_macro $block $wx $wy]} continue
          if {![clear_of_macros $boxes $dx $dy $wx $wy] || ![clear_of_macros $boxes $wx $wy $bx $by]} continue
          set length [expr {abs($wx - $dx) + abs($wy - $dy) + abs($bx - $wx) + abs($by - $wy)}]
          if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $wx $wy]
          }
        }
      }
    }
    if {$best eq ""} {
      lappend still [$inst getName]
      continue
    }
    lassign $best length wx wy
    dict lappend waypoint_buffers [list [$net getName] $wx $wy] $input
  }
  set index 0
  dict for {key inputs} $waypoint_buffers {
    lassign $key net_name wx wy
    while {[$block findInst clock_waypoint_$index] ne "NULL" || [$block findNet clock_waypoint_net_$index] ne "NULL"} {
      incr index
    }
    insert_clock_buffer $block sg13g2_buf_16 clock_waypoint_$index clock_waypoint_net_$index \
      $wx $wy [$block findNet $net_name] $inputs
    puts [format "clock_balance: clock_waypoint_%d at (%.0f, %.0f) um for %d buffers of %s" $index \
      [ord::dbu_to_microns $wx] [ord::dbu_to_microns $wy] [llength $inputs] $net_name]
    incr repeaters
  }
  if {[llength $still]} {
    puts "clock_balance: [llength $still] clock buffers still cross a macro: [join [lrange $still 0 19] { }]"
  }
  estimate_parasitics -placement
  return [expr {$moved + $repeaters}]
}


# CAPTURE DELAY
# A macro's lead over its capture registers is bound by the macro's chain
# (flow/clock_taps.tcl): its pins come no earlier than about 0.2 ns for each
# 700 um of chain. Where the lead still falls short, the macro's early
# capture registers on each leaf net move to a buffer of their own beside
# them (of SPLIT_MASTER), fed from the leaf's input net through buffers of
# MASTER, one more a round (ROUNDS at most), until they arrive at the macro's pins plus its lead and MARGIN, or
# one of them would pass HIGH. The leaf's other registers stay as they are;
# a capture register that also launches one of the macro's inputs stays
# too, since its delay would come off that input's setup (e43: band0's
# inputs). Each delay buffer is taken as STEP.
proc delay_capture_leaves {block leads margin high master rounds split_master {step 0.16}} {
  set added 0
  # Split buffer of each early capture register's group, by leaf net name
  set split_of {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set groups {}
    dict for {name lead} $leads {
      set macro [$block findInst $name]
      set outputs {}
      set inputs {}
      set clocks {}
      foreach iterm [$macro getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL"} continue
        if {[string match ?_DOUT* $pin_name]} {
          lappend outputs $iterm
        } elseif {[string match ?_CLK $pin_name]} {
          lappend clocks $iterm
        } elseif {[$iterm isInputSignal] && ![string match *CLK $pin_name]} {
          lappend inputs $iterm
        }
      }
      set clock_arrival 0.0
      foreach iterm $clocks {
        set clock_arrival [expr {max($clock_arrival, [balance_arrival $iterm])}]
      }
      set wanted [expr {$clock_arrival + $lead + $margin}]
      set launching {}
      foreach pin [launch_clock_pins $inputs] {
        dict set launching [get_full_name $pin] 1
      }
      foreach pin [capture_clock_pins $outputs] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival >= $wanted || $arrival + $step > $high} continue
        if {[dict exists $launching [get_full_name $pin]]} continue
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set driver ""
        foreach term [$net getITerms] {
          if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || ![regexp {^sg13g2_buf_[0-9]+$} [[$driver getMaster] getName]]} continue
        # A register still on its old driver's net takes the split buffer's
        # delay too, about one more step.
        if {![string match clock_capture_split_* [$driver getName]] && $arrival + 2 * $step > $high} continue
        dict lappend groups [$net getName] $iterm
      }
    }
    if {![dict size $groups]} break
    set delayed 0
    dict for {net_name iterms} $groups {
      set net [$block findNet $net_name]
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] }
      }
      set loads [lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else { continue } }]
      # In name order: the handles' own strings hold memory addresses, which
      # differ from run to run, and the order in which the registers join
      # the new net steers the routers.
      set iterms [lsort -unique -command {apply {{a b} {
        string compare "[[$a getInst] getName]/[[$a getMTerm] getName]" "[[$b getInst] getName]/[[$b getMTerm] getName]"
      }}} $iterms]
      if {[string match clock_capture_split_* [$driver getName]] && [llength $loads] == [llength $iterms]} {
        # Already a group of its own: one more delay in front of it
        set leaf $driver
        set delay_location [$leaf getLocation]
      } else {
        # The group moves to a buffer of its own, beside its registers, fed
        # from its old driver's output net, whose wire already reaches them,
        # with its first delay beside it. Fed from the old driver's input
        # net, the group lengthened that branch net: on r42 a delay in
        # band2's and band3's channel (clock_capture_delay_126) hung on a
        # branch net driven from west of band2, a wire round the macro, and
        # the drain's registers behind that branch reached 3.559 ns at
        # sign-off, against 3.065 ns on r41, which had no capture delays.
        # With the first delay beside the old driver instead (r44), a
        # sg13g2_buf_2 drove the wire to its group: band3's collar capture
        # registers came at 3.946 ns in shift mode, 1.649 ns of port skew.
        # The old driver now stays in the group's path, so a new group's
        # first round adds the split buffer's delay to CLOCK_CAPTURE_DELAY's.
        set x 0
        set y 0
        foreach iterm $iterms {
          lassign [[$iterm getInst] getLocation] ix iy
          incr x $ix
          incr y $iy
        }
        set index 0
        while {[$block findInst clock_capture_split_$index] ne "NULL" || [$block findNet clock_capture_split_net_$index] ne "NULL"} {
          incr index
        }
        set leaf [insert_clock_buffer $block $split_master clock_capture_split_$index \
          clock_capture_split_net_$index [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}] \
          [[$driver findITerm X] getNet] $iterms]
        set delay_location [$leaf getLocation]
        incr added
      }
      set input [$leaf findITerm A]
      set index 0
      while {[$block findInst clock_capture_delay_$index] ne "NULL" || [$block findNet clock_capture_delay_net_$index] ne "NULL"} {
        incr index
      }
      insert_clock_buffer $block $master clock_capture_delay_$index clock_capture_delay_net_$index \
        {*}$delay_location [$input getNet] [list $input]
      incr added
      incr delayed
    }
    estimate_parasitics -placement
    puts "clock_balance: capture delay round $round, $delayed register groups delayed"
    flush stdout
  }
  return $added
}
