source $::env(JBD_ROOT)/flow/clock_cell_buffers.tcl
buffer_clock_pads [ord::get_db_block]
buffer_clock_cells [ord::get_db_block]
source $::env(JBD_ROOT)/flow/clock_taps.tcl
if {[llength $::env(CLOCK_MACRO_LEADS)]} {
  puts "pre_cts: [park_macro_clocks [ord::get_db_block]] macro clock pins off the clock nets until the tree is built"
}
global_connect
