# TREE CELL SIZES AND CHANNEL PORTS
# Clock buffers over the fanout limit get twins, each clock buffer is sized
# for its load (flow/tree_sizes.tcl), and any repair net that crosses a
# macro column gets channel port buffers, before timing repair, so that
# repair sees the final topology. The tree builder's buffers stay where it
# placed them.
source $::env(JBD_ROOT)/flow/clock_cell_buffers.tcl
source $::env(JBD_ROOT)/flow/tree_sizes.tcl
puts "post_cts: [twin_clock_buffers [ord::get_db_block] 8] clock buffers twinned"
set_propagated_clock [all_clocks]
size_clock_tree [ord::get_db_block] $::env(CLOCK_BUFFER_SIZES) $::env(CLOCK_SINK_SLEW)
source $::env(JBD_ROOT)/flow/clock_taps.tcl
set taps [tap_clock_branches [ord::get_db_block] 0.15]
incr taps [hang_macro_clocks [ord::get_db_block] $::env(CLOCK_MACRO_LEADS) 0.15]
if {$taps} {
  puts "post_cts: [twin_clock_buffers [ord::get_db_block] 8] clock buffers twinned after the taps"
  size_clock_tree [ord::get_db_block] $::env(CLOCK_BUFFER_SIZES) $::env(CLOCK_SINK_SLEW)
}
detailed_placement
source $::env(JBD_ROOT)/flow/channel_ports.tcl
detailed_placement
source $::env(JBD_ROOT)/flow/fanout_split.tcl
split_fanout 8 fanout_split_cts
global_connect
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# The flow's own repair after the tree is skipped (SKIP_CTS_REPAIR_TIMING) so
# that it runs here, after the channel ports.
repair_timing_helper

# REBUFFER CHAINS
# Setup repair can string dozens of single-fanout rebuffer cells in a row on
# one path and then fail on it (0.13 ns a cell, over 5 ns on one decoder
# path). Chains of four or more are removed, and hold is repaired again.
set chain_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }] 0]
  if {$output eq "" || [$output getNet] eq "NULL"} continue
  set loads [lmap iterm [[$output getNet] getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
  if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
    dict set chain_cells [$inst getName] [[[lindex $loads 0] getInst] getName]
  }
}
set chained {}
foreach start [dict keys $chain_cells] {
  if {$start in [dict values $chain_cells]} continue
  set chain [list $start]
  set cell $start
  while {[dict exists $chain_cells $cell]} {
    set cell [dict get $chain_cells $cell]
    lappend chain $cell
  }
  if {[llength $chain] >= 4} {
    lappend chained {*}$chain
  }
}
puts "post_cts: removing [llength $chained] buffers in rebuffer chains"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# RESET REMOVAL IN TEST MODE
# The tester drives RSTn 2 ns after CLK, and in test mode the reset
# synchronizers must not see it change before their clock, which the tree
# delays by over 3 ns. repair_timing leaves removal checks alone, so delay
# cells go in front of the synchronizers' reset pins until removal has
# 0.25 ns to spare. RSTn's recovery bound of one CLK period keeps ample room
# for them.
set reset_pins [get_pins -of_objects [get_cells {u_core.u_clk_reset_sync.stage* u_core.u_hclk_reset_sync.stage*}] -filter "name == RESET_B"]
if {[llength $reset_pins] != 4} {
  error "expected four reset synchronizer stages, found [llength $reset_pins]"
}

proc reset_removal_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    set worst [expr {min($worst, [get_property $pin slack_min])}]
  }
  return $worst
}

set stage 0
while {[reset_removal_slack $reset_pins] < 0.25} {
  if {$stage == 4} {
    error "reset removal still [reset_removal_slack $reset_pins] ns after four delay cells"
  }
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $reset_pins \
    -buffer_name reset_delay_$stage -net_name reset_delayed_$stage
  set delay_cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $reset_pins 0]] -filter "direction == output"]]
  set_dont_touch $delay_cell
  detailed_placement
  estimate_parasitics -placement
  puts "post_cts: [get_full_name $delay_cell] before the reset synchronizers, removal slack [reset_removal_slack $reset_pins] ns"
  incr stage
}
report_checks -path_delay min -through [lindex $reset_pins 0] -format end

# The delay cells and the repair buffers join the supply nets. global_connect
# leaves a dont-touch instance alone (the delay cells of r17 reached sign-off
# with their supply pins on no net), so the delay cells are released for it.
set delay_cells [get_cells reset_delay_*]
foreach cell $delay_cells { unset_dont_touch $cell }
global_connect
foreach cell $delay_cells { set_dont_touch $cell }
foreach cell $delay_cells {
  set inst [sta::sta_to_db_inst $cell]
  foreach supply {VDD VSS} {
    if {[[$inst findITerm $supply] getNet] eq "NULL"} {
      error "post_cts: [get_full_name $cell]/$supply is on no net"
    }
  }
}
