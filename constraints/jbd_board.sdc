# BOARD
# The board drives every input through a mid-size buffer and loads every
# output with 10 pF, which is above the output pads' own Liberty limit (see the
# macro pin list of the sign-off configuration).
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# MARGINS
# On-chip variation of 5% each way on every cell and net. Every cell and macro
# of the kit has slow and fast views, so no cell needs the 10% derate of a
# typical-only view.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_max_fanout 8 [current_design]
