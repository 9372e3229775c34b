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
