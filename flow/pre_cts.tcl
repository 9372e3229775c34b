source $::env(JBD_ROOT)/flow/clock_cell_buffers.tcl
buffer_clock_pads [ord::get_db_block]
buffer_clock_cells [ord::get_db_block]
global_connect
