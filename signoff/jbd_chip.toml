include = "signoff/jbd_chip.limits.toml"
patience = 3

[files]
synth = "build/flow/results/ihp-sg13g2/jbd_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/jbd_chip/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/jbd_chip/base/6_final_sealed.gds"

# CORNERS
# The pads have their own Liberty at each corner. The SRAM macros' fast view
# is the kit's only one, at -55 C, and stands in at the -40 C fast corner.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The flow reads run-time copies of the SRAM views without their Metal4
# obstructions (scripts/sram_lef.py). The floorplan closes Metal4 over each
# macro instead (flow/macro_obstructions.tcl, flow/global_route.tcl).
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "build/sram_lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lef = "build/sram_lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/jbd_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/jbd_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jbd_shift.sdc"]

# PORT BUDGETS
# SPI mode 0 at the pins, from the port timing of the interface specification.
[[timing.port]]
name = ["MOSI"]
modes = ["func", "bist"]
input_ns = [10.0, 40.0]

[[timing.port]]
name = ["CSn"]
modes = ["func", "bist"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["MISO"]
modes = ["func", "bist"]
output_ns = [0.0, 30.0]

# The scan tester drives and samples every other pin in step with CLK.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [2.0, 12.0]
output_ns = [0.0, 12.0]

# BOARD LOAD
[[timing.macro_pin]]
name = ["u_pad_hready/pad", "u_pad_miso/pad", "u_pad_irq/pad", "u_pad_busy/pad", "u_pad_vdo/pad", "u_pad_dotclk/pad", "u_pad_lvalid/pad"]
reason = "The board loads every output with 10 pF, above the output pads' Liberty max_capacitance of 2.2 pF at the slow corner. The pads' delay tables reach 15 pF, and the pads are timed from them."

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["HSYNC", "TOP"]
reason = "outside pins with no clock, each into a two-stage synchronizer in the drain"

[[crossing]]
scheme = "reset"
from = ["RSTn"]
modes = ["func", "bist"]
reason = "outside reset pin, asserted asynchronously and released through the CLK and HCLK reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["CSn"]
to = ["u_core.u_regs.u_csn_sync.*"]
modes = ["func", "bist"]
reason = "CSn is sampled in the CLK domain only to clear the SPI reset flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_fifo.write_ptr_gray*", "u_core.u_host_fifo.read_ptr_gray*", "u_core.u_host_fifo.write_ptr[4]", "u_core.u_host_fifo.read_ptr[4]"]
modes = ["func", "bist"]
reason = "Gray-coded FIFO pointers, one bit changing per write or read. The top bit of the Gray and the binary count is the same, and synthesis keeps it under the binary name"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.host_hold_req*", "u_core.flush_req*", "u_core.host_block*", "u_core.u_host_fifo.hold_ack_hclk*", "u_core.u_host_fifo.flush_ack_hclk*"]
modes = ["func", "bist"]
reason = "hold, flush and block levels of the host port handshake, each held until its acknowledge returns. The block register takes the name of its output net (host_block) in the final netlist"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.request_toggle*", "u_core.u_regs.ack_toggle*"]
modes = ["func", "bist"]
reason = "SPI request and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_fifo.storage*"]
modes = ["func", "bist"]
reason = "FIFO words, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.request_read*", "u_core.u_spi.request_addr*", "u_core.u_spi.request_wdata*", "u_core.u_regs.read_data*"]
modes = ["func", "bist"]
reason = "SPI request fields and read data, held stable from before their toggle until the other side has taken them"

[[crossing]]
scheme = "other"
from = ["u_core.u_regs.spi_reset_flag*"]
modes = ["func", "bist"]
reason = "the SPI reset flag is cleared only while CSn is high, when SCLK is stopped, so the frame logic leaves reset with no clock running"

# SCAN
[[inserted]]
hold = { SE = 0, TEST = 0 }
ports = ["SE", "HDATA[0]", "HDATA[1]", "HDATA[2]", "HDATA[3]"]
stage = "layout"
reason = "scan flip-flops and their chains are added in the layout flow, with SE as the enable and HDATA[3:0] as chain inputs; the chain outputs reach HREADY, MISO, IRQ and BUSY only in test mode"

# COVERAGE EXCLUSIONS AND FAULTS
# A stuck cell in every 512 x 64 macro must clear pass bits in the BIST run.
[[fault]]
patch = "tests/faults/bist_stuck_bit.patch"
fails = "bench:run/test=bist"
