# Worst setup and hold paths of one mode at one corner, with placement
# parasitics. Run as openroad -exit scripts/report_timing.tcl with ODB,
# LIB_FILES, MODE, MODE_SDC and REPORT in the environment. CORNER names the
# corner in the report (default slow). With TREE=1 every clock is propagated
# through the built tree, else only the divided clocks are.

foreach name {ODB LIB_FILES MODE MODE_SDC REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(MODE_SDC)
# The video window holds only with the forwarded clock's real buffer and pad
# delays, so the divided clocks are propagated even before the tree.
set_propagated_clock [get_clocks -quiet {DOTCLK_DIV DOTCLK}]
set tree [expr {[info exists ::env(TREE)] && $::env(TREE) eq "1"}]
if {$tree} {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set report [open $::env(REPORT) w]
puts $report "mode $::env(MODE), $corner corner, placement parasitics, [expr {$tree ? "propagated" : "ideal"}] clocks"
close $report
report_worst_slack -max >> $::env(REPORT)
report_tns >> $::env(REPORT)
report_worst_slack -min >> $::env(REPORT)

# Worst endpoint of each clock, then the worst paths in full
foreach clock [all_clocks] {
  set pins [all_registers -clock [get_name $clock] -data_pins]
  if {[llength $pins]} {
    report_checks -path_delay max -to $pins -group_path_count 1 -format end >> $::env(REPORT)
  }
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORT)
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $::env(REPORT)
