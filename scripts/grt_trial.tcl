# A short global route of a placed or tree database, to judge congestion
# before the flow's own stage. Run as openroad -no_init -exit
# scripts/grt_trial.tcl with ODB, THREADS and REPORT in the environment;
# ITERATIONS (default 3) sets the congestion iterations.
foreach name {ODB THREADS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set iterations [expr {[info exists ::env(ITERATIONS)] ? $::env(ITERATIONS) : 3}]
read_db $::env(ODB)
set_thread_count $::env(THREADS)
source $::env(JBD_ROOT)/flow/global_route.tcl
set_routing_layers -signal Metal2-Metal5
global_route -congestion_iterations $iterations -allow_congestion \
  -congestion_report_file $::env(REPORT) -verbose

# Macro outlines for scripts/congestion_map.py
set outline [open $::env(REPORT).macros w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $outline "[$inst getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
close $outline
