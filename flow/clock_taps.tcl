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
    set best [lindex $candidates end]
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
    lassign [tap_candidate [tree_ancestors $iterm] [expr {$target - $offset}] $tap_delay] net driver_inst arrival
    if {[$net getName] eq [[$iterm getNet] getName]} continue
    insert_tap $block [list $iterm] $net $driver_inst "[$inst getName]_$input"
    incr taps
    puts [format "clock_taps: %s/%s on %s (%.3f ns), branch %.3f ns, CLK median %.3f ns" \
      [$inst getName] $input [$net getName] $arrival $offset $target]
  }
  return $taps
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

proc hang_macro_clocks {block leads tap_delay} {
  if {![info exists ::jbd_parked_macro_clocks]} {
    return 0
  }
  set parked {}
  foreach entry $::jbd_parked_macro_clocks {
    lassign $entry name pin_name net_name
    dict lappend parked $name [[$block findInst $name] findITerm $pin_name]
  }
  set taps 0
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
    foreach pin [lsort -unique [capture_clock_pins $outputs]] {
      set arrival [pin_arrival $pin]
      if {$first eq "" || $arrival < [lindex $first 1]} {
        set first [list $pin $arrival]
      }
    }
    if {$first eq ""} {
      error "clock_taps: no register captures $name"
    }
    lassign $first capture capture_arrival
    lassign [tap_candidate [tree_ancestors [sta::sta_to_db_pin $capture]] [expr {$capture_arrival - $lead}] $tap_delay] \
      net driver_inst arrival
    insert_tap $block $clock_iterms $net $driver_inst [lindex [split $name .] 1]
    incr taps
    set pin_arrival [pin_arrival [get_pins $name/A_CLK]]
    puts [format "clock_taps: %s on %s, pins at %.3f ns, first capture at %.3f ns, lead %.3f ns for %.3f ns" \
      $name [$net getName] $pin_arrival $capture_arrival [expr {$capture_arrival - $pin_arrival}] $lead]
  }
  return $taps
}
