source constraints/jbd_mission.sdc

# MODE
# The flow optimizes one set of constraints for every mode. TEST and SE are
# left free, so that the clock muxes pass both clocks and the shift and
# capture paths between merged domains get their hold repair. Both are static
# in functional mode, and the shift mode judges SE at its own 25 MHz.
set_input_delay -clock CLK 0.0 [get_ports {TEST SE}]

# With TEST free, the HCLK and SCLK registers also run on CLK through their
# clock muxes. Their port paths then appear as crossings from the host and SPI
# budgets into CLK, which no delay can meet. Those are test-mode paths, judged
# at 25 MHz in the shift mode, so the flow leaves them out.
set_false_path -from [get_ports {HDATA[*] HVALID CSn MOSI}] -to [get_clocks CLK]
set_false_path -from [get_clocks CLK] -to [get_ports {HREADY MISO}]

# The forwarded clock's window holds only with the real buffer and pad delays,
# so both clocks of the video port are propagated before the tree is built.
set_propagated_clock [get_clocks {DOTCLK_DIV DOTCLK}]

source constraints/jbd_board.sdc
