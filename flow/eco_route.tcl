# POST-ROUTE REPAIR
# Slew, capacitance and setup are repaired once more on the extracted routes,
# and the touched nets are routed again. The stage runs as the route stage's
# last hook, or alone on a routed database (make eco-route), which it then
# overwrites.
source $::env(SCRIPTS_DIR)/load.tcl
set standalone [expr {[ord::get_db_block] eq "NULL"}]
if {$standalone} {
  load_design 5_2_route.odb 5_1_grt.sdc
}
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

source $::env(JBD_ROOT)/flow/clock_cell_buffers.tcl
source $::env(JBD_ROOT)/flow/slow_drivers.tcl
source $::env(JBD_ROOT)/flow/fanout_split.tcl
source $::env(JBD_ROOT)/flow/route_markers.tcl
source $::env(JBD_ROOT)/flow/facing_rows.tcl
source $::env(JBD_ROOT)/flow/congested_guides.tcl

# The first index from which an instance and a net of these prefixes are both
# free, so that the stage can run again on its own output.
proc free_index {block inst_prefix net_prefix index} {
  while {[$block findInst "$inst_prefix$index"] ne "NULL" || [$block findNet "$net_prefix$index"] ne "NULL"} {
    incr index
  }
  return $index
}

proc extract_routes {} {
  set odb [file join $::env(RESULTS_DIR) eco_route_extract.odb]
  set slow [file join $::env(RESULTS_DIR) eco_route_slow.spef]
  set fast [file join $::env(RESULTS_DIR) eco_route_fast.spef]
  write_db $odb
  set ::env(ECO_EXTRACT_ODB) $odb
  set ::env(ECO_EXTRACT_SPEF_SLOW) $slow
  set ::env(ECO_EXTRACT_SPEF_FAST) $fast
  exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) \
    $::env(JBD_ROOT)/flow/extract_routes.tcl \
    >& [file join $::env(LOG_DIR) 5_2_eco_extract.log]
  read_spef -corner slow $slow
  read_spef -corner fast $fast
  file delete $odb $slow $fast
}

# The seven output pads' PAD pins carry the 10 pF board load, over their
# Liberty limits, and are timed from their delay tables (sign-off's
# [[timing.macro_pin]]), so they stay out of the slew and capacitance counts.
# Hold misses deeper than 0.3 ns are the video output registers under the
# flow's merged constraints (see HOLD ENDPOINTS), met in every sign-off mode,
# and are reported apart.
proc report_repair {stage} {
  set pads 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_IOPad*Out* [[$inst getMaster] getName]]} { incr pads }
  }
  set slews [expr {max(0, [sta::max_slew_violation_count] - $pads)}]
  set capacitances [expr {max(0, [sta::max_capacitance_violation_count] - $pads)}]
  set hold_misses 0
  set deep_misses 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    if {[get_property $path_end slack] < -0.3} { incr deep_misses } else { incr hold_misses }
  }
  set clock_slews 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > 0.18} { incr clock_slews }
  }
  # The timer's own unit is the second.
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  puts "eco_route $stage: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, $hold_misses hold misses\
    (and $deep_misses under -0.3 ns), slew violations $slews, capacitance violations $capacitances (output pads aside),\
    $clock_slews clock pins over 0.18 ns"
  return [dict create setup $setup hold $hold hold_misses $hold_misses slews $slews capacitances $capacitances \
    clock_slews $clock_slews]
}

# NET SIGNATURES
# A net whose pins, cells or places change loses its wires, so that the
# detailed router routes it again.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# GUIDES MARKED CONGESTED (flow/congested_guides.tcl)



# DETOURS
# A net that the round routed again and whose extracted wire capacitance
# exceeds three times that of its pins' half perimeter at 0.23 fF/um (the
# median of r24's nets at the slow corner) plus 0.1 pF. On r21t, a repair
# whose incremental global route had overflowed brought one two-pin net back
# at 0.444 pF, and the round ended at -4.046 ns. Seven of r24's 50,950 nets
# are over this bound, none of them on a failing path.
proc detoured_nets {block names} {
  set scene [sta::cmd_scene]
  set detoured {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] placed x y
      if {!$placed} {
        set box [[$iterm getInst] getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] < 2} continue
    set half_perimeter [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set sta_net [sta::find_net $name]
    if {$sta_net eq "NULL" || $sta_net eq ""} continue
    set capacitance [expr {[$sta_net wire_capacitance $scene max] * 1e12}]
    if {$capacitance > 3 * 0.00023 * $half_perimeter + 0.1} {
      lappend detoured [list $name $capacitance $half_perimeter]
    }
  }
  return $detoured
}

# A detoured net that limits timing: its driver's setup or hold slack is
# negative.
proc failing_detours {block detoured} {
  set failing {}
  foreach entry $detoured {
    set sta_net [sta::find_net [lindex $entry 0]]
    if {$sta_net eq "NULL" || $sta_net eq ""} continue
    foreach pin [get_pins -of_objects $sta_net] {
      if {[get_property $pin direction] ne "output"} continue
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      if {($setup ne "" && $setup < 0) || ($hold ne "" && $hold < 0)} {
        lappend failing $entry
      }
    }
  }
  return $failing
}

# NEW BUFFERS ON UNEXTRACTED NETS
# The round's timer reads the extracted routes, and a net that the repair
# adds has none: its driver sees only the pins. On r41 the second round's
# repair_design split two nets with sg13g2_buf_1 (fanout10421 to
# fanout10423), which sign-off then read at 226 fF and 1.17 ns of slew on
# band0's write data (0.93 ns of the -1.052 ns miss) and at 1.06 ns on
# gray0's and gray1's A_BM[61] (limit 0.595 ns). Each buffer that is new in
# the round gets the smallest drive that takes its estimated load: the half
# perimeter of its net at 0.23 fF/um (the figure of the detour check above,
# over the platform's 0.173 fF/um signal wire estimate, for the routes'
# detours), times 1.2 for the branches and 1.12 for the slow corner, and
# 5 fF a pin, against 60 fF for each unit of drive
# (sg13g2_buf_1 reached 1.17 ns at 226 fF on r41, so 60 fF is about 0.3 ns).
proc size_new_buffers {block masters_before label} {
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] || [string match clock* $name] || [$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_buf_([0-9]+)$} $master -> size]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set xs {}
    set ys {}
    set pins 0
    foreach iterm [[$output getNet] getITerms] {
      lassign [$iterm getAvgXY] placed x y
      if {!$placed} {
        set box [[$iterm getInst] getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
      }
      lappend xs $x
      lappend ys $y
      if {[$iterm isInputSignal]} { incr pins }
    }
    if {[llength $xs] < 2} continue
    set half_perimeter [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set load [expr {0.23 * 1.2 * 1.12 * $half_perimeter + 5.0 * $pins}]
    set wanted 1
    while {$wanted < 16 && 60.0 * $wanted < $load} { set wanted [expr {$wanted * 2}] }
    if {$wanted <= $size} continue
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_$wanted]
    puts "eco_route: $label: $name from $master to sg13g2_buf_$wanted, [format %.0f $load] fF estimated over [format %.0f $half_perimeter] um, $pins pins"
    incr resized
  }
  puts "eco_route: $label: $resized new buffers resized"
  return $resized
}

# REPAIR ROUND
proc repair_round {round detoured} {
  set block [ord::get_db_block]
  # Each placed cell's master before the repair: a cell that keeps it keeps its
  # place (see LEGALIZATION).
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
  }

  # The incremental global route starts before the clock edits, so that the
  # nets they add get guides: started after them, it left eight clock nets of
  # r14b unrouted. The clock edits go in before extraction, since moving a pin
  # to another net under read parasitics stopped the timer.
  global_route -start_incremental
  # CLOCK FANOUT (flow/clock_cell_buffers.tcl)
  set twins [twin_clock_buffers $block 8]
  puts "eco_route: $twins clock buffers twinned"


  # CLOCK GATE AND MULTIPLEXER OUTPUT BUFFERS (flow/clock_cell_buffers.tcl)
  # They go in before the clock tree. Any that this round still adds is a
  # gate or multiplexer that the tree stage left unbuffered.
  set gate_buffers [buffer_clock_cells $block]
  global_connect

  # CLOCK GATE BUFFERS AWAY FROM THEIR GATE
  # Release 1.0's tree stage took a clock gate's output buffer for a tree
  # buffer and moved it with them. On r32 it moved the buffer of gray3's
  # capture gate 470 um from the gate into the gray column's spine: the gate
  # drove 305.8 fF (limit 300 fF, slow corner) and the 64 capture registers
  # behind it came 1.74 ns after the mean CLK arrival in shift (port skew
  # limit 1.2 ns). A clock gate or multiplexer buffer more than 40 um from
  # its driver goes back beside it. (At 20 um, on r43, the legalizer put
  # lanes[1]'s write gate buffer back 21 um from its gate in each of three
  # rounds, each move routed the gated branch again, and sign-off then read
  # hold misses at the write address registers' scan inputs, -0.071 ns at
  # the fast corner.)
  set moved_cells [dict create]
  set gate_reach [ord::microns_to_dbu 40.0]
  foreach inst [$block getInsts] {
    if {![string match clock_gate_buffer_* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} continue
    set gate ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq ""} continue
    lassign [$gate getLocation] gate_x gate_y
    lassign [$inst getLocation] x y
    if {abs($x - $gate_x) + abs($y - $gate_y) <= $gate_reach} continue
    $inst setLocation $gate_x $gate_y
    $inst setPlacementStatus PLACED
    dict set moved_cells [$inst getName] 1
    foreach net [list $input [[$inst findITerm X] getNet]] {
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco_route: [$inst getName] back beside [$gate getName], [format %.0f [ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]] um away"
  }
  puts "eco_route: [dict size $moved_cells] clock gate buffers moved back beside their gates"

  # CLOCK PIN SLEW
  # Sinks at the far end of a long clock wire get a buffer among them, and the
  # routes are extracted again.
  extract_routes
  set clock_slew_limit 0.18
  set far_sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $clock_slew_limit} continue
    puts "eco_route: clock pin [get_full_name $pin] slew [get_property $pin slew_max]"
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend far_sinks [[$iterm getNet] getName] [list $pin $iterm]
  }
  set groups_total [buffer_far_clock_sinks $block $far_sinks sg13g2_buf_8 clock_far_buffer_ clock_far_net_]
  puts "eco_route: $groups_total clock buffers for [dict size $far_sinks] nets with sinks over $clock_slew_limit ns"
  global_connect

  # SLOW DRIVERS (flow/slow_drivers.tcl)
  # The limit was 1.5 ns on r17, whose worst path still had a nand3_1 at 1.44 ns
  # of slew on 105 fF (1.45 ns of its -0.975 ns). At 1.2 ns here, r19 and the
  # clean-checkout build of 95308fa took 390 and 402 buffers, 5,811 and 5,939
  # nets changed, and the repair's detailed route had not converged after 13
  # iterations (its last ones on one thread, 10 to 16 minutes each). The same limit now applies
  # after global routing (flow/post_global_route.tcl), so that the main detailed
  # route takes most of them, and the repair buffers only what extraction adds.
  buffer_slow_drivers 1.2 slow_driver
  global_connect

  extract_routes
  report_repair before

  set before [net_signatures $block]

  # WEAK STAGES ON FAILING PATHS
  # repair_timing can leave a small cell driving a long wire: on r26 a
  # nand3_1 took 1.13 ns into 75 fF (1.05 ns of slew) on the one path that
  # sign-off read at -0.067 ns, and three rounds gained nothing on it. Every
  # cell on the worst path of an endpoint within the setup margin (0.1 ns, as
  # repair_timing's) with more than 0.5 ns of output slew gets the next drive
  # strength of its kind, or a buffer. The step runs on the extracted routes,
  # ahead of repair_timing, whose pin swaps leave the timer reading stale
  # parasitics (on r29 it reported +0.102 ns where the round's extraction
  # then read -0.059 ns).
  set upsized 0
  set weak_stages {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0.1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= 0.5} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL"} {
        lappend weak_stages [[$iterm getInst] getName]
      }
    }
  }
  # A cell that has no stronger size in the kit (nand3_1, nor2_2, a22oi_1)
  # gets a sg13g2_buf_8 at its output, which takes all of its loads.
  set weak_buffers 0
  foreach name [lsort -unique $weak_stages] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> kind size]} continue
    set stronger [[ord::get_db] findMaster ${kind}_[expr {$size * 2}]]
    if {$stronger ne "NULL"} {
      $inst swapMaster $stronger
      puts "eco_route: $name from $master to [$stronger getName]"
      incr upsized
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
    }
    if {$output eq "" || [[$output getNet] isSpecial] || [[$output getNet] getSigType] ne "SIGNAL"} continue
    set loads {}
    foreach pin [get_pins -of_objects [sta::find_net [[$output getNet] getName]]] {
      if {[get_property $pin direction] eq "input"} { lappend loads $pin }
    }
    if {![llength $loads]} continue
    lassign [$inst getLocation] x y
    set weak_index [free_index $block weak_stage_buffer_ weak_stage_net_ $weak_buffers]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name weak_stage_buffer_$weak_index -net_name weak_stage_net_$weak_index
    puts "eco_route: buffer after $name ($master), [llength $loads] loads"
    incr weak_buffers
  }
  puts "eco_route: $upsized weak stages upsized, $weak_buffers buffered"

  repair_design -verbose

  # MACRO OUTPUT LOAD
  # repair_design left pat1's A_DOUT[53] at 65.43 fF in every round of r32
  # (limit 64 fF, slow corner). A macro output still over its capacitance
  # limit gets a sg13g2_buf_8 at the pin, which takes all of its loads.
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set cap_report [sta::redirect_string_end]
  set out_buffers 0
  foreach line [split $cap_report "\n"] {
    if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} continue
    set loads {}
    foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $load direction] eq "input"} { lappend loads $load }
    }
    if {![llength $loads]} continue
    set box [$iterm getBBox]
    set out_index [free_index $block macro_out_buffer_ macro_out_net_ $out_buffers]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
      -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
      -buffer_name macro_out_buffer_$out_index -net_name macro_out_net_$out_index
    puts "eco_route: buffer after $pin_name, [llength $loads] loads: $line"
    incr out_buffers
  }
  puts "eco_route: $out_buffers macro output buffers"
  size_new_buffers $block $masters_before "after repair_design"

  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 0.05 -verbose

  # HOLD ENDPOINTS LEFT BY THE REPAIR
  # repair_timing -hold stops on an endpoint that it cannot mend (RSZ-0064) and
  # leaves others: on r17 two scan inputs of band port 3 reached sign-off
  # 0.046 ns short at the fast corner. Each endpoint still within the margin,
  # and no more than 0.3 ns short, with at least 0.8 ns of setup slack, gets a
  # delay cell in front of it. Misses deeper than 0.3 ns are left for the
  # report: on r17 the one such endpoint (the video output register, -2.2 ns)
  # met hold in every sign-off mode, so its miss belongs to the flow's merged
  # constraints.
  # (A path end lives until the next timing query: endpoints and slacks are
  # read first. Reset and set pins are left to the reset delay cells.)
  set hold_cells 0
  set hold_ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.05] {
    lappend hold_ends [list [get_property $path_end endpoint] [get_property $path_end slack]]
  }
  foreach hold_end $hold_ends {
    lassign $hold_end pin slack
    if {[get_property $pin is_port] || [get_property $pin lib_pin_name] in {RESET_B SET_B}} continue
    if {$slack < -0.3} {
      puts "eco_route: hold at [get_full_name $pin] left, $slack ns"
      continue
    }
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} continue
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup < 0.8} {
      puts "eco_route: hold at [get_full_name $pin] left, $slack ns, setup slack $setup ns"
      continue
    }
    if {$hold_cells >= 100} {
      puts "eco_route: hold at [get_full_name $pin] left, $slack ns, over 100 delay cells"
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set hold_index [free_index $block hold_delay_ hold_delay_net_ $hold_cells]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name hold_delay_$hold_index -net_name hold_delay_net_$hold_index
    puts "eco_route: delay cell before [get_full_name $pin], hold slack was $slack ns"
    incr hold_cells
  }
  puts "eco_route: $hold_cells hold delay cells"
  size_new_buffers $block $masters_before "after repair_timing"

  # MACRO INPUT SLEW
  # The SRAMs' slow view limits an input's slew to 0.595 ns, and
  # repair_design left one such pin over it in every round of r26 (band2's
  # A_ADDR[6] at 0.617 ns, behind a channel port buffer). Each macro input
  # over 0.5 ns gets a sg13g2_buf_8 at the pin.
  set pin_buffers 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= 0.5} continue
      set box [$iterm getBBox]
      set pin_index [free_index $block macro_pin_buffer_ macro_pin_net_ $pin_buffers]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
        -buffer_name macro_pin_buffer_$pin_index -net_name macro_pin_net_$pin_index
      puts "eco_route: buffer before [get_full_name $pin], slew was $slew ns"
      incr pin_buffers
    }
  }
  puts "eco_route: $pin_buffers macro input buffers"



  split_fanout 8 fanout_split_eco
  global_connect
  # LEGALIZATION
  # Only new and resized cells move: every other placed cell is LOCKED while the
  # detailed placer runs, and PLACED again after it. On r20, with every cell
  # free, legalizing some 400 new cells moved their neighbours, 4,213 nets
  # lost their wires, and the repair's detailed route had 38,674 markers after
  # its first iteration.
  #
  # ROWS AGAINST A MACRO'S N-WELL EDGE (flow/facing_rows.tcl)
  # The floorplan blocks them (flow/rows.tcl), so this finds nothing on a
  # chip built from it. On an older database such a row gets a hard placement
  # blockage along the macro, and its cells are left free, so that the
  # detailed placer moves them out.
  set edge_boxes {}
  foreach entry [facing_rows $block] {
    lassign $entry row macro x0 x1
    set row_box [$row getBBox]
    odb::dbBlockage_create $block $x0 [$row_box yMin] $x1 [$row_box yMax]
    lappend edge_boxes [list $x0 [$row_box yMin] $x1 [$row_box yMax]]
    puts "eco_route: row [$row getName] against [$macro getName] blocked from [ord::dbu_to_microns $x0] to [ord::dbu_to_microns $x1] um"
  }
  set edge_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    foreach edge $edge_boxes {
      lassign $edge x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        dict set edge_cells [$inst getName] 1
        break
      }
    }
  }
  puts "eco_route: [dict size $edge_cells] cells to move out of the blocked rows"

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $edge_cells $name] || [dict exists $moved_cells $name]} continue
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco_route: [llength $locked] cells held in place, [expr {[dict size $masters_before] - [llength $locked] - [dict size $edge_cells]}] cells resized or removed, [dict size $edge_cells] free to leave the blocked rows"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # CHANGED NETS
  # A net whose pins changed or moved, a new net, and a net that the detailed
  # router left with a marker lose their wires and are routed again. Every other
  # wire stays. (On r14b, with the repair's extraction in the same session, the
  # router refused the kept wires as non-orthogonal, and every wire had to go;
  # that route left 32 markers where the stage had left 8.)
  set reroute {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before $name]} {
      lappend reroute $net
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    if {[lsort $pins] ne [dict get $before $name]} {
      lappend reroute $net
    }
  }
  set changed [llength $reroute]
  # Markers of the main route in the first round, of the round before after it
  set report [file join $::env(REPORTS_DIR) [expr {$round == 1 ? "5_route_drc.rpt" : "5_route_eco_drc.rpt"}]]
  set marked 0
  if {[file exists $report]} {
    foreach name [marked_nets $report] {
      set net [$block findNet $name]
      if {$net ne "NULL" && $net ni $reroute} {
        lappend reroute $net
        incr marked
      }
    }
  }
  set detour_count 0
  foreach entry $detoured {
    set net [$block findNet [lindex $entry 0]]
    if {$net ne "NULL" && $net ni $reroute} {
      lappend reroute $net
      incr detour_count
    }
  }
  puts "eco_route: $changed nets changed, $marked more with router markers, $detour_count detoured in the round before"
  # INCREMENTAL GLOBAL ROUTE
  # The router writes its congestion report only when it ends with overflow.
  set congestion_report [file join $::env(REPORTS_DIR) eco_route_congestion_$round.rpt]
  file delete $congestion_report
  grt::set_congestion_report_file $congestion_report
  global_route -end_incremental -allow_congestion
  set overflow [expr {[file exists $congestion_report] && [file size $congestion_report] > 0}]
  if {$overflow} {
    puts "eco_route: round $round, the incremental global route ended with overflow ($congestion_report)"
  }

  set removed 0
  foreach net $reroute {
    if {[$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
  puts "eco_route: wires removed from $removed nets"

  set detail_args {}
  append_env_var detail_args dbProcessNode -db_process_node 1
  append_env_var detail_args OR_SEED -or_seed 1
  append_env_var detail_args OR_K -or_k 1
  append_env_var detail_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var detail_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var detail_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var detail_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var detail_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set eco_report [file join $::env(REPORTS_DIR) 5_route_eco_drc.rpt]
  detailed_route {*}$detail_args -output_drc $eco_report
  # Up to three rounds of diodes: on r17 one round left 3 nets over the ratio.
  for {set antenna_round 1} {$antenna_round <= 3 && [check_antennas]} {incr antenna_round} {
    repair_antennas
    unmark_congested_guides $block
    detailed_route {*}$detail_args -output_drc $eco_report
  }
  # Routing the marked nets again alone, with every other wire kept, did not
  # converge: on r15 the markers went from 34 to 54 in one round, on r14b from
  # 8 to 6. The stage leaves them to the report.
  global_connect
  check_antennas -report_file [file join $::env(REPORTS_DIR) eco_antennas.log]

  # The figures after the repair come from an extracted copy; this session's
  # wires keep the router's patches.
  extract_routes
  set figures [report_repair "round $round"]

  set detoured [detoured_nets $block [lmap net $reroute {$net getName}]]
  foreach entry $detoured {
    lassign $entry name capacitance half_perimeter
    puts "eco_route: round $round, net $name detoured, [format %.3f $capacitance] pF over a half perimeter of [format %.0f $half_perimeter] um"
  }
  dict set figures changed [llength $reroute]
  dict set figures overflow $overflow
  dict set figures detoured $detoured
  dict set figures gate_buffers $gate_buffers
  return $figures
}

# ROUNDS
# The repair repeats on freshly extracted routes until its own extraction,
# with sign-off's corner factors, shows no setup, hold, slew or capacitance
# violation, or a round gains nothing. Each round after the first runs in a
# session of its own (the Makefile's route-rounds), since a second round in
# the route stage's session stopped in repair_design on the global router's
# stale routes of nets that the antenna repair had changed (RSZ-0074 on
# r26e). Three rounds of r22 to r24 closed the clean-checkout chip of
# 043fd7a; a fourth is the limit, since each round costs 15 to 40 minutes of
# routing. The round's figures and its verdict go to eco_route_status.txt:
# continue, clean, no gain or limit.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set round_limit [expr {[info exists ::env(ECO_ROUND_LIMIT)] ? $::env(ECO_ROUND_LIMIT) : 4}]
set status_file [file join $::env(REPORTS_DIR) eco_route_status.txt]
set last {}
set detoured {}
if {$round > 1} {
  if {![file exists $status_file]} {
    error "eco_route: round $round without the status of round [expr {$round - 1}] ($status_file)"
  }
  set channel [open $status_file]
  set last [lindex [split [read $channel] \n] 1]
  close $channel
  set detoured [lmap name [dict get $last detoured] {list $name}]
}

set figures [repair_round $round $detoured]
set detoured [dict get $figures detoured]
puts "eco_route: round $round, [dict get $figures changed] nets routed again, [dict get $figures gate_buffers] clock cell buffers added,\
  overflow [dict get $figures overflow], [llength $detoured] detoured nets"
set clean [expr {[dict get $figures setup] >= 0 && [dict get $figures hold_misses] == 0 &&
                 [dict get $figures slews] == 0 && [dict get $figures capacitances] == 0 &&
                 [dict get $figures clock_slews] == 0}]
if {$clean} {
  set verdict clean
} elseif {[llength $last] &&
          [dict get $figures setup] <= [dict get $last setup] + 0.005 &&
          [dict get $figures hold_misses] >= [dict get $last hold_misses] &&
          [dict get $figures slews] >= [dict get $last slews] &&
          [dict get $figures capacitances] >= [dict get $last capacitances] &&
          [dict get $figures clock_slews] >= [dict get $last clock_slews]} {
  set verdict "no gain"
} elseif {$round >= $round_limit} {
  set verdict limit
} else {
  set verdict continue
}
puts "eco_route: round $round, $verdict"
set channel [open $status_file w]
puts $channel $verdict
puts $channel [dict create round $round setup [dict get $figures setup] hold [dict get $figures hold] \
  hold_misses [dict get $figures hold_misses] slews [dict get $figures slews] \
  capacitances [dict get $figures capacitances] clock_slews [dict get $figures clock_slews] overflow [dict get $figures overflow] \
  detoured [lmap entry $detoured {lindex $entry 0}]]
close $channel

# A detour that is left on a failing path after the last round stops the
# stage.
if {$verdict ne "continue"} {
  set failing [failing_detours [ord::get_db_block] $detoured]
  if {[llength $failing]} {
    error "eco_route: [llength $failing] detoured nets on failing paths after the last round: [lmap entry $failing {lindex $entry 0}]"
  }
}

if {$standalone} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}
