# CLK
# In test mode every domain runs on CLK through its clock mux, at 25 MHz.
create_clock -name CLK -period 40.0 [get_ports CLK]

# DOTCLK_DIV AND DOTCLK
# The divided clock is created on the output of the kit buffer behind the
# divider register, because a clock on the register's own output stops the
# tree builder. DOTCLK is the same clock forwarded to its pad.
set dotclk_buffer [get_cells -hierarchical -filter "ref_name == sg13g2_buf_8" *u_dotclk_buffer*]
set dotclk_source [get_pins -of_objects $dotclk_buffer -filter "direction == output"]
create_generated_clock -name DOTCLK_DIV -source [get_ports CLK] -divide_by 4 $dotclk_source
create_generated_clock -name DOTCLK -source $dotclk_source -master_clock DOTCLK_DIV -divide_by 1 [get_ports DOTCLK]

# MODE
# TEST is held high, which selects CLK in the HCLK and SCLK clock muxes, takes
# every asynchronous reset from RSTn and opens the clock gates. SE is left
# free, so that both shift and capture paths are timed.
set_case_analysis 1 [get_ports TEST]

# TESTER PORTS
# Scan inputs are HDATA[3:0] and scan outputs HREADY, MISO, IRQ and BUSY. The
# tester drives and samples every other pin in step with CLK too.
set tester_inputs [get_ports {HDATA[*] HVALID CSn MOSI RSTn SE}]
set tester_outputs [get_ports {HREADY MISO IRQ BUSY VDO LVALID}]
set_input_delay -clock CLK -max 12.0 $tester_inputs
set_input_delay -clock CLK -min 2.0 $tester_inputs
set_output_delay -clock CLK -max 12.0 $tester_outputs
set_output_delay -clock CLK -min 0.0 $tester_outputs

# ASYNCHRONOUS INPUTS
# HSYNC and TOP have no clock outside the chip. Each reaches only the first
# stage of its synchronizer, so its delay is bounded by one CLK period of the
# functional mode and hold is not checked.
set_input_delay -clock CLK 0.0 [get_ports {HSYNC TOP}]
set_max_delay 8.68 -ignore_clock_latency -from [get_ports {HSYNC TOP}]
set_false_path -hold -from [get_ports {HSYNC TOP}]

source constraints/jbd_board.sdc
