source constraints/jbd_mission.sdc

# MODE
# The flow optimizes one set of constraints for every mode. TEST and SE are
# left free, so that the clock muxes pass both clocks and the shift and
# capture paths between merged domains get their hold repair. Both are static
# in functional mode, and the shift mode judges SE at its own 25 MHz.
set_input_delay -clock CLK 0.0 [get_ports {TEST SE}]

# The forwarded clock's window holds only with the real buffer and pad delays,
# so both clocks of the video port are propagated before the tree is built.
set_propagated_clock [get_clocks {DOTCLK_DIV DOTCLK}]

source constraints/jbd_board.sdc
