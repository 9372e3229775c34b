# CLK
create_clock -name CLK -period 8.68 [get_ports CLK]

# DOTCLK_DIV AND DOTCLK
# The divided clock is created on the output of the kit buffer behind the
# divider register, because a clock on the register's own output stops the
# tree builder. DOTCLK is the same clock forwarded to its pad.
set dotclk_buffer [get_cells -hierarchical -filter "ref_name == sg13g2_buf_8" *u_dotclk_buffer*]
set dotclk_source [get_pins -of_objects $dotclk_buffer -filter "direction == output"]
create_generated_clock -name DOTCLK_DIV -source [get_ports CLK] -divide_by 4 $dotclk_source
create_generated_clock -name DOTCLK -source $dotclk_source -master_clock DOTCLK_DIV -divide_by 1 [get_ports DOTCLK]

# HCLK AND SCLK
create_clock -name HCLK -period 20.0 [get_ports HCLK]
create_clock -name SCLK -period 50.0 [get_ports SCLK]

# HOST PORT
set_input_delay -clock HCLK -max 12.0 [get_ports {HDATA[*] HVALID}]
set_input_delay -clock HCLK -min 2.0 [get_ports {HDATA[*] HVALID}]
set_output_delay -clock HCLK -max 8.0 [get_ports HREADY]
set_output_delay -clock HCLK -min 0.0 [get_ports HREADY]

# SPI PORT
# MOSI is set up 10 ns before and held 10 ns after each rising SCLK edge. MISO
# is valid 20 ns after a falling edge and held 0 ns after it. CSn changes at
# least 25 ns before the first rising edge of a frame and at least 25 ns after
# the last falling edge, which at 50 ns and even duty places it at a falling
# edge.
set_input_delay -clock SCLK -max 40.0 [get_ports MOSI]
set_input_delay -clock SCLK -min 10.0 [get_ports MOSI]
set_input_delay -clock SCLK -clock_fall 0.0 [get_ports CSn]
set_output_delay -clock SCLK -clock_fall -max 30.0 [get_ports MISO]
set_output_delay -clock SCLK -clock_fall -min 0.0 [get_ports MISO]

# CSn changes at least 25 ns after the last falling SCLK edge, so removal and
# hold at the falling-edge MISO register are checked against the edge before.
set_multicycle_path -hold 1 -from [get_ports CSn] -fall_to [get_clocks SCLK]

# VIDEO PORT
# VDO and LVALID must lie within 2 ns of DOTCLK at the pins. They are launched
# by the DOTCLK_DIV edge that also makes the DOTCLK edge, so setup and hold are
# both checked against that same edge.
set_output_delay -clock DOTCLK -max -2.0 [get_ports {VDO LVALID}]
set_output_delay -clock DOTCLK -min 2.0 [get_ports {VDO LVALID}]
set_multicycle_path -setup 0 -from [get_clocks DOTCLK_DIV] -to [get_ports {VDO LVALID}]
set_multicycle_path -hold -1 -from [get_clocks DOTCLK_DIV] -to [get_ports {VDO LVALID}]

# ASYNCHRONOUS INPUTS
# HSYNC, TOP and RSTn have no clock outside the chip. HSYNC and TOP reach only
# the first stage of their synchronizers, and RSTn only the reset pins of the
# two reset synchronizers, so each delay is bounded by one CLK period. Hold is
# not checked on HSYNC and TOP. RSTn's removal is left to each mode, since in
# test mode it resets the registers directly.
set_input_delay -clock CLK 0.0 [get_ports {HSYNC TOP RSTn}]
set_max_delay 8.68 -ignore_clock_latency -from [get_ports {HSYNC TOP RSTn}]
set_false_path -hold -from [get_ports {HSYNC TOP}]

# QUASI-STATIC OUTPUTS
# IRQ and BUSY follow register states that last many cycles, and the host
# samples them without a clock, so their delay is bounded by one CLK period
# and hold is not checked.
set_output_delay -clock CLK 0.0 [get_ports {IRQ BUSY}]
set_max_delay 8.68 -ignore_clock_latency -to [get_ports {IRQ BUSY}]
set_false_path -hold -to [get_ports {IRQ BUSY}]

# CLOCK DOMAIN CROSSINGS
# CLK, HCLK and SCLK are asynchronous. Every path between them goes through a
# two-stage synchronizer, or carries FIFO words or SPI fields that are held
# while a synchronized pointer or toggle moves. The delay of each is bounded by
# one CLK period, so the skew between bits stays below one destination cycle,
# and hold is not checked.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks CLK] -to [get_clocks HCLK]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks HCLK] -to [get_clocks CLK]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks CLK] -to [get_clocks SCLK]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks SCLK] -to [get_clocks CLK]
set_false_path -hold -from [get_clocks CLK] -to [get_clocks HCLK]
set_false_path -hold -from [get_clocks HCLK] -to [get_clocks CLK]
set_false_path -hold -from [get_clocks CLK] -to [get_clocks SCLK]
set_false_path -hold -from [get_clocks SCLK] -to [get_clocks CLK]
