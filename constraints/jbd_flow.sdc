source constraints/jbd_mission.sdc

# MODE
# The flow optimizes one set of constraints for every mode. TEST and SE are
# left free, so that the clock muxes pass both clocks and the shift and
# capture paths between merged domains get their hold repair. Both are static
# in functional mode, and the shift mode judges SE at its own 25 MHz.
set_input_delay -clock CLK 0.0 [get_ports TEST]

# TEST is held by case analysis in every mode and never changes while the
# chip runs, so no path starts at it. Left timed, its reset and clock-gate
# paths collect hold buffers against the built tree.
set_false_path -from [get_ports TEST]

# SE follows the tester budget of the shift mode (2 ns after CLK at least), so
# that hold repair sees the same window as sign-off.
set_input_delay -clock CLK -min 2.0 [get_ports SE]
set_input_delay -clock CLK -max 2.0 [get_ports SE]

# With TEST free, the HCLK and SCLK registers also run on CLK through their
# clock muxes. Their port paths then appear as crossings from the host and SPI
# budgets into CLK, which no delay can meet. Those are test-mode paths, judged
# at 25 MHz in the shift mode, so the flow leaves them out.
set_false_path -setup -from [get_ports {HDATA[*] HVALID CSn MOSI}] -to [get_clocks CLK]

# Hold of the tester inputs in test mode. The shift mode drives them, RSTn
# among them, 2 ns after CLK at the least, while the tree delays CLK at the
# registers by more, so hold repair must see that window here.
set_input_delay -clock CLK -min 2.0 -add_delay [get_ports {HDATA[*] HVALID CSn MOSI}]
set_input_delay -clock CLK -min 2.0 [get_ports RSTn]
set_false_path -from [get_clocks CLK] -to [get_ports {HREADY MISO}]

# The forwarded clock's window holds only with the real buffer and pad delays,
# so both clocks of the video port are propagated before the tree is built.
set_propagated_clock [get_clocks {DOTCLK_DIV DOTCLK}]

# With both corners in one session the divided clock's latency mixes them, so
# the video window reads a miss of several nanoseconds that neither corner has
# on its own, and repair then delays VDO and LVALID. The flow leaves the two
# outputs alone. Their registers sit beside the pads (flow/io_flops.tcl), and
# the window is timed one corner at a time at sign-off.
set_false_path -to [get_ports {VDO LVALID}]

source constraints/jbd_board.sdc
