# TREE CELL SIZES AND CHANNEL PORTS
# Clock buffers over the fanout limit get twins, each clock buffer is sized
# for its load (flow/tree_sizes.tcl), and any repair net that crosses a
# macro column gets channel port buffers, before timing repair, so that
# repair sees the final topology. The tree builder's buffers stay where it
# placed them.
# Each step's start time goes to the log at once.
proc post_cts_step {what} {
  puts "post_cts: [clock format [clock seconds] -format %H:%M:%S] $what"
  flush stdout
}
source $::env(JBD_ROOT)/flow/clock_cell_buffers.tcl
source $::env(JBD_ROOT)/flow/tree_sizes.tcl
source $::env(JBD_ROOT)/flow/clock_taps.tcl
source $::env(JBD_ROOT)/flow/clock_balance.tcl
set_propagated_clock [all_clocks]
post_cts_step "macro crossings"
puts "post_cts: [uncross_clock_buffers [ord::get_db_block] $::env(CLOCK_UNCROSS_REACH)] clock buffers moved clear of the macros"
post_cts_step "twins and sizes"
puts "post_cts: [twin_clock_buffers [ord::get_db_block] 8] clock buffers twinned"
size_clock_tree [ord::get_db_block] $::env(CLOCK_BUFFER_SIZES) $::env(CLOCK_SINK_SLEW)
post_cts_step "branch taps"
set taps [in_test_mode { tap_clock_branches [ord::get_db_block] 0.15 }]
post_cts_step "macro chains"
incr taps [hang_macro_clocks [ord::get_db_block] $::env(CLOCK_MACRO_LEADS) 0.15 \
  $::env(CLOCK_TAP_SPACING) $::env(CLOCK_TAP_STAGE)]
if {$taps} {
  puts "post_cts: [twin_clock_buffers [ord::get_db_block] 8] clock buffers twinned after the taps"
  size_clock_tree [ord::get_db_block] $::env(CLOCK_BUFFER_SIZES) $::env(CLOCK_SINK_SLEW)
}
# Leaf buffers whose registers arrive outside their window move to a net
# nearby (flow/clock_balance.tcl); sizes are chosen again after each pass.
# With CLOCK_BALANCE_ALL = 0, only the registers around the macros have
# windows (CLOCK_WINDOW bounds them), and the other registers stay.
lassign $::env(CLOCK_WINDOW) window_low window_high
if {$::env(CLOCK_BALANCE_ALL)} {
  lassign $::env(CLOCK_WINDOW) default_low default_high
} else {
  lassign {-1e9 1e9} default_low default_high
}
for {set pass 1} {$pass <= 2 && $::env(CLOCK_BALANCE_REACH) > 0} {incr pass} {
  post_cts_step "balance pass $pass"
  set windows [macro_capture_windows [ord::get_db_block] $::env(CLOCK_MACRO_LEADS) $::env(CLOCK_LEAD_MARGIN) \
    $window_low $window_high]
  set moved [balance_clock_leaves [ord::get_db_block] $default_low $default_high $windows $::env(CLOCK_BALANCE_REACH) 8 3]
  puts "post_cts: pass $pass moved $moved leaf buffers"
  if {!$moved} break
  post_cts_step "twins and sizes"
  puts "post_cts: [twin_clock_buffers [ord::get_db_block] 8] clock buffers twinned after the moves"
  size_clock_tree [ord::get_db_block] $::env(CLOCK_BUFFER_SIZES) $::env(CLOCK_SINK_SLEW)
}
post_cts_step "macro crossings"
puts "post_cts: [uncross_clock_buffers [ord::get_db_block] $::env(CLOCK_UNCROSS_REACH)] clock buffers moved clear of the macros"
if {$::env(CLOCK_CAPTURE_DELAY) ne ""} {
  post_cts_step "capture delays"
  puts "post_cts: [delay_capture_leaves [ord::get_db_block] $::env(CLOCK_MACRO_LEADS) $::env(CLOCK_LEAD_MARGIN) \
    [lindex $::env(CLOCK_WINDOW) 1] $::env(CLOCK_CAPTURE_DELAY) $::env(CLOCK_CAPTURE_ROUNDS) \
    $::env(CLOCK_CAPTURE_SPLIT)] capture delay buffers"
  puts "post_cts: [twin_clock_buffers [ord::get_db_block] 8] clock buffers twinned after the capture delays"
}
post_cts_step "placement and channel ports"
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
post_cts_step "timing repair"
repair_timing_helper
post_cts_step "timing repair done"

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
