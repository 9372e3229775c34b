# Constraints of the func mode at the pins, for the timing view of the chip.
# scripts/compare_timing_view.tcl applies them to the chip's Liberty model
# and compares the slacks at the synchronous pins with those of the flat chip
# under constraints/jbd_func.sdc. They repeat the clocks and the host and SPI
# port budgets of constraints/jbd_mission.sdc, the test pins held low as in
# constraints/jbd_func.sdc, and the load and uncertainty of
# constraints/jbd_board.sdc. The on-chip derates are left out, since the
# model's arcs were written with them; so is the board's driving cell, which
# the model was written without.
create_clock -name CLK -period 8.68 [get_ports CLK]
create_clock -name HCLK -period 20.0 [get_ports HCLK]
create_clock -name SCLK -period 50.0 [get_ports SCLK]

set_input_delay -clock HCLK -max 12.0 [get_ports {HDATA[*] HVALID}]
set_input_delay -clock HCLK -min 2.0 [get_ports {HDATA[*] HVALID}]
set_output_delay -clock HCLK -max 8.0 [get_ports HREADY]
set_output_delay -clock HCLK -min 0.0 [get_ports HREADY]

set_input_delay -clock SCLK -max 40.0 [get_ports MOSI]
set_input_delay -clock SCLK -min 10.0 [get_ports MOSI]
set_input_delay -clock SCLK -clock_fall 0.0 [get_ports CSn]
set_output_delay -clock SCLK -clock_fall -max 30.0 [get_ports MISO]
set_output_delay -clock SCLK -clock_fall -min 0.0 [get_ports MISO]
set_multicycle_path -hold 1 -from [get_ports CSn] -fall_to [get_clocks SCLK]

set_max_delay 8.68 -ignore_clock_latency -from [get_clocks CLK] -to [get_clocks HCLK]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks HCLK] -to [get_clocks CLK]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks CLK] -to [get_clocks SCLK]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks SCLK] -to [get_clocks CLK]
set_false_path -hold -from [get_clocks CLK] -to [get_clocks HCLK]
set_false_path -hold -from [get_clocks HCLK] -to [get_clocks CLK]
set_false_path -hold -from [get_clocks CLK] -to [get_clocks SCLK]
set_false_path -hold -from [get_clocks SCLK] -to [get_clocks CLK]

set_case_analysis 0 [get_ports TEST]
set_case_analysis 0 [get_ports SE]

set_load 10.0 [all_outputs]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
