=================
Integration notes
=================

The JBD chip (top level ``jbd_chip``) renders JBIG2 halftone regions for a
600 dpi laser engine. It is handed over as a whole die in IHP SG13G2: a core
of 2,086.56 um square inside a ring of 48 kit pads, with seal ring and fill,
on a die of 2,812.32 um square. These notes are for the package, board and
test engineers. The behaviour at the pins and registers is specified in JBD
halftone decoder: ports and registers, and the floorplan and clocking behind
it in JBD halftone decoder: plan.

The chip of release 1.0 is r35, one ``make signoff`` of ``0e27ae1`` on a
fresh clone (runs/r35_release.rst). It is not signed off (section What is
not signed off). Timing, supplies, power, the views and the open rows are
r35's; other figures below name their run.

Package pins
============

The chip goes into a 48-pin QFP. JBD halftone decoder: plan (section Pins
and pads) gives the pad order on each side of the die but no package
numbering, so we number the pins counter-clockwise as seen from above, with
pin 1 at the first pad of the pad list (``u_pad_vss_w0``, the southmost pad
of the west side). From there the count
runs along the south side from west to east, up the east side, along the
north side from east to west and down the west side. Positions are those of
the pad list, counted from the west end of the north and south sides and
from the south end of the east and west sides.

The table is generated from doc/pads.csv by scripts/pad_table.py, which
prints it. ``python3 scripts/pad_table.py --check doc/integration.rst``
fails when the table here differs from the pad list.

.. list-table:: Package pins
   :header-rows: 1
   :widths: 8 24 14 10 10 34

   * - pin
     - pad instance
     - signal
     - side
     - position
     - pad cell
   * - 1
     - ``u_pad_vss_w0``
     - VSS
     - west
     - 1
     - ``sg13g2_IOPadVss``
   * - 2
     - ``u_pad_rstn``
     - RSTn
     - south
     - 1
     - ``sg13g2_IOPadIn``
   * - 3
     - ``u_pad_test``
     - TEST
     - south
     - 2
     - ``sg13g2_IOPadIn``
   * - 4
     - ``u_pad_se``
     - SE
     - south
     - 3
     - ``sg13g2_IOPadIn``
   * - 5
     - ``u_pad_vdd_s0``
     - VDD
     - south
     - 4
     - ``sg13g2_IOPadVdd``
   * - 6
     - ``u_pad_vss_s0``
     - VSS
     - south
     - 5
     - ``sg13g2_IOPadVss``
   * - 7
     - ``u_pad_csn``
     - CSn
     - south
     - 6
     - ``sg13g2_IOPadIn``
   * - 8
     - ``u_pad_sclk``
     - SCLK
     - south
     - 7
     - ``sg13g2_IOPadIn``
   * - 9
     - ``u_pad_mosi``
     - MOSI
     - south
     - 8
     - ``sg13g2_IOPadIn``
   * - 10
     - ``u_pad_miso``
     - MISO
     - south
     - 9
     - ``sg13g2_IOPadOut16mA``
   * - 11
     - ``u_pad_iovdd_s0``
     - IOVDD
     - south
     - 10
     - ``sg13g2_IOPadIOVdd``
   * - 12
     - ``u_pad_iovss_s0``
     - IOVSS
     - south
     - 11
     - ``sg13g2_IOPadIOVss``
   * - 13
     - ``u_pad_irq``
     - IRQ
     - south
     - 12
     - ``sg13g2_IOPadOut16mA``
   * - 14
     - ``u_pad_busy``
     - BUSY
     - south
     - 13
     - ``sg13g2_IOPadOut16mA``
   * - 15
     - ``u_pad_vss_e0``
     - VSS
     - east
     - 1
     - ``sg13g2_IOPadVss``
   * - 16
     - ``u_pad_vdd_e0``
     - VDD
     - east
     - 2
     - ``sg13g2_IOPadVdd``
   * - 17
     - ``u_pad_iovss_e0``
     - IOVSS
     - east
     - 3
     - ``sg13g2_IOPadIOVss``
   * - 18
     - ``u_pad_iovdd_e0``
     - IOVDD
     - east
     - 4
     - ``sg13g2_IOPadIOVdd``
   * - 19
     - ``u_pad_hsync``
     - HSYNC
     - east
     - 5
     - ``sg13g2_IOPadIn``
   * - 20
     - ``u_pad_top``
     - TOP
     - east
     - 6
     - ``sg13g2_IOPadIn``
   * - 21
     - ``u_pad_vdo``
     - VDO
     - east
     - 7
     - ``sg13g2_IOPadOut16mA``
   * - 22
     - ``u_pad_dotclk``
     - DOTCLK
     - east
     - 8
     - ``sg13g2_IOPadOut16mA``
   * - 23
     - ``u_pad_lvalid``
     - LVALID
     - east
     - 9
     - ``sg13g2_IOPadOut16mA``
   * - 24
     - ``u_pad_iovdd_e1``
     - IOVDD
     - east
     - 10
     - ``sg13g2_IOPadIOVdd``
   * - 25
     - ``u_pad_iovss_e1``
     - IOVSS
     - east
     - 11
     - ``sg13g2_IOPadIOVss``
   * - 26
     - ``u_pad_vss_n2``
     - VSS
     - north
     - 11
     - ``sg13g2_IOPadVss``
   * - 27
     - ``u_pad_vdd_n2``
     - VDD
     - north
     - 10
     - ``sg13g2_IOPadVdd``
   * - 28
     - ``u_pad_iovss_n1``
     - IOVSS
     - north
     - 9
     - ``sg13g2_IOPadIOVss``
   * - 29
     - ``u_pad_iovdd_n1``
     - IOVDD
     - north
     - 8
     - ``sg13g2_IOPadIOVdd``
   * - 30
     - ``u_pad_vss_n1``
     - VSS
     - north
     - 7
     - ``sg13g2_IOPadVss``
   * - 31
     - ``u_pad_clk``
     - CLK
     - north
     - 6
     - ``sg13g2_IOPadIn``
   * - 32
     - ``u_pad_vdd_n1``
     - VDD
     - north
     - 5
     - ``sg13g2_IOPadVdd``
   * - 33
     - ``u_pad_vss_n0``
     - VSS
     - north
     - 4
     - ``sg13g2_IOPadVss``
   * - 34
     - ``u_pad_iovdd_n0``
     - IOVDD
     - north
     - 3
     - ``sg13g2_IOPadIOVdd``
   * - 35
     - ``u_pad_iovss_n0``
     - IOVSS
     - north
     - 2
     - ``sg13g2_IOPadIOVss``
   * - 36
     - ``u_pad_vdd_n0``
     - VDD
     - north
     - 1
     - ``sg13g2_IOPadVdd``
   * - 37
     - ``u_pad_hready``
     - HREADY
     - west
     - 13
     - ``sg13g2_IOPadOut16mA``
   * - 38
     - ``u_pad_hvalid``
     - HVALID
     - west
     - 12
     - ``sg13g2_IOPadIn``
   * - 39
     - ``u_pad_hdata7``
     - HDATA[7]
     - west
     - 11
     - ``sg13g2_IOPadIn``
   * - 40
     - ``u_pad_hdata6``
     - HDATA[6]
     - west
     - 10
     - ``sg13g2_IOPadIn``
   * - 41
     - ``u_pad_hdata5``
     - HDATA[5]
     - west
     - 9
     - ``sg13g2_IOPadIn``
   * - 42
     - ``u_pad_hdata4``
     - HDATA[4]
     - west
     - 8
     - ``sg13g2_IOPadIn``
   * - 43
     - ``u_pad_hclk``
     - HCLK
     - west
     - 7
     - ``sg13g2_IOPadIn``
   * - 44
     - ``u_pad_hdata3``
     - HDATA[3]
     - west
     - 6
     - ``sg13g2_IOPadIn``
   * - 45
     - ``u_pad_hdata2``
     - HDATA[2]
     - west
     - 5
     - ``sg13g2_IOPadIn``
   * - 46
     - ``u_pad_hdata1``
     - HDATA[1]
     - west
     - 4
     - ``sg13g2_IOPadIn``
   * - 47
     - ``u_pad_hdata0``
     - HDATA[0]
     - west
     - 3
     - ``sg13g2_IOPadIn``
   * - 48
     - ``u_pad_vdd_w0``
     - VDD
     - west
     - 2
     - ``sg13g2_IOPadVdd``

Every input pad is a ``sg13g2_IOPadIn`` and every output pad a
``sg13g2_IOPadOut16mA``, MISO included, so no pin is bidirectional or
three-state. The die has 13 pads on its west and south sides and 11 on its
east and north sides, while the package has 12 a side. With pins 1 to 12,
13 to 24, 25 to 36 and 37 to 48 each on one package side, the bond wires of
pins 1, 13, 14 and 25 turn a die corner, and the bond diagram must show that
they keep their spacing.

Supplies and power
==================

.. list-table::
   :header-rows: 1
   :widths: 10 8 22 25 35

   * - supply
     - pads
     - package pins
     - voltage, nominal (slow, fast corner)
     - feeds
   * - VDD
     - 6
     - 5, 16, 27, 32, 36, 48
     - 1.2 V (1.08 V, 1.32 V)
     - core ring, standard cells and SRAM macros
   * - VSS
     - 6
     - 1, 6, 15, 26, 30, 33
     - 0 V
     - core ground
   * - IOVDD
     - 5
     - 11, 18, 24, 29, 34
     - 3.3 V (3.0 V, 3.6 V)
     - pad ring drivers and receivers
   * - IOVSS
     - 5
     - 12, 17, 25, 28, 35
     - 0 V
     - pad ring ground

Every VDD and VSS pin must be bonded. Sign-off computes the static drop with
all six VDD and all six VSS pads as the only sources, and on r35 the die
takes 0.83% (10.0 mV) of the 3% limit on VDD and 0.78% (9.4 mV) on VSS at
the workload. At the BIST load (``make bist-load`` on r35) the VDD drop is
19.5, 22.0 and 25.4 mV at the slow, typical and fast corners and the VSS
drop 17.5, 19.8 and 22.8 mV, against 36 mV (estimates, abstract SRAM
views). The drop of the package and the board adds to these figures.

.. list-table:: Power at the typical corner (1.2 V, 25 C)
   :header-rows: 1
   :widths: 18 22 14 16 30

   * - load
     - run
     - total
     - clock network
     - basis
   * - bench workload
     - r35 sign-off, power group
     - 61.9 mW
     - 36.5 mW
     - activity of the testbench's workload run (4.19 ms), sign-off's extraction, the kit's Liberty for cells, pads and SRAMs
   * - BIST run
     - r35 (``make bist-load``)
     - 169.0 mW (slow 133.2, fast 216.3), estimate
     - not separated
     - activity of the first March run on the final netlist (5,122 cycles), sign-off's extraction at each corner, each SRAM port weighted by its own read, write and idle counts; abstract SRAM views

Of the workload's 61.9 mW, the pad cells take 3.9 mW and the eleven SRAM
macros 1.2 mW. Leakage is 0.02 mW.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 10 30 48

   * - clock
     - pin
     - frequency
     - relation
   * - CLK
     - 31, in
     - 115.2 MHz (8.68 ns)
     - core clock, running whenever RSTn is high
   * - HCLK
     - 43, in
     - 50 MHz (20 ns)
     - host port, asynchronous to CLK and SCLK
   * - SCLK
     - 8, in
     - at most 20 MHz (50 ns), only while CSn is low
     - SPI port, asynchronous to CLK and HCLK
   * - DOTCLK
     - 22, out
     - CLK / 4, 28.8 MHz (34.72 ns), 50% duty
     - forwarded with VDO and LVALID

CLK, HCLK and SCLK need no phase relation on the board, because every
crossing between them goes through a synchronizer inside the chip. DOTCLK is
divided from CLK inside the chip and leaves through the same kind of pad as
VDO and LVALID. It starts with the first CLK edges after RSTn releases the
CLK domain, is held low only while RSTn holds that domain in reset, and keeps
running through soft reset and BIST. HCLK must run for a soft reset or a BIST
start to complete, because both wait for the host hold handshake. In test
mode every domain takes CLK, at 25 MHz or less.

Timing at the pins
==================

The func and bist modes read the same mission constraints with TEST and SE
held at 0, and bist also holds every macro's BIST_EN at 1. The shift mode has
its own constraints. Every mode assumes the same board:

* every input is driven by a ``sg13g2_buf_4``,
* every output is loaded with 10 pF, which is above the output pad's Liberty
  max_capacitance (2.1 pF for ``sg13g2_IOPadOut16mA`` at the slow corner), so
  the output pads are timed from their delay tables, which reach 15 pF,
* cells and nets vary by 5% each way on the chip, with 0.26 ns of setup and
  0.05 ns of hold uncertainty on every clock.

Sign-off's port budgets hold the same numbers against the pins.

.. list-table:: Functional and BIST modes
   :header-rows: 1
   :widths: 18 14 30 38

   * - pins
     - reference
     - constraint
     - at the pins
   * - HDATA[7:0], HVALID, in
     - HCLK rising
     - input delay 12 ns max, 2 ns min
     - valid from 12 ns after one edge to 2 ns after the next, which leaves 8 ns of setup and 2 ns of hold
   * - HREADY, out
     - HCLK rising
     - output delay 8 ns max, 0 ns min
     - valid within 12 ns into 10 pF, held 0 ns
   * - MOSI, in
     - SCLK rising
     - input delay 40 ns max, 10 ns min
     - set up 10 ns before and held 10 ns after the edge
   * - CSn, in
     - SCLK falling
     - input delay 0 ns, hold against the falling edge before
     - falls 25 ns or more before the first rising edge of a frame and rises 25 ns or more after its last falling edge
   * - MISO, out
     - SCLK falling
     - output delay 30 ns max, 0 ns min
     - valid within 20 ns of the edge, held 0 ns
   * - VDO, LVALID, out
     - DOTCLK rising at its pin
     - output delay -2 ns max, 2 ns min, multicycle 0 for setup and -1 for hold
     - change within 2 ns either side of the DOTCLK edge
   * - HSYNC, TOP, in
     - none
     - 8.68 ns to the first synchronizer stage, hold not checked
     - asynchronous, high and low for at least 2 CLK cycles each
   * - RSTn, in
     - none
     - 8.68 ns to the two reset synchronizers, removal not checked
     - asynchronous assertion
   * - IRQ, BUSY, out
     - none
     - 8.68 ns from their registers, hold not checked
     - quasi-static, sampled without a clock
   * - TEST, SE, in
     - none
     - held at 0
     - static

.. list-table:: Shift mode, CLK at 40 ns
   :header-rows: 1
   :widths: 30 14 28 28

   * - pins
     - reference
     - constraint
     - at the pins
   * - HDATA[7:0], HVALID, CSn, MOSI, RSTn, SE, in
     - CLK rising
     - input delay 12 ns max, 2 ns min
     - driven 2 to 12 ns after the edge
   * - HREADY, MISO, IRQ, BUSY, VDO, LVALID, out
     - CLK rising
     - output delay 12 ns max, 0 ns min
     - valid within 28 ns, held 0 ns
   * - HSYNC, TOP, in
     - none
     - as in the functional mode
     - asynchronous
   * - TEST, in
     - none
     - held at 1
     - static

On r35 setup and hold are met in every mode at the slow, typical and fast
corners with sign-off's extraction. The tightest pins are the video outputs.
At the slow corner LVALID reaches its pin at the late end of its window
(setup slack +0.0097 ns, VDO +0.086 ns), so the board must load DOTCLK, VDO
and LVALID alike. A longer trace or a second load on one of them moves the
window and needs a new timing run. The engine samples VDO and LVALID on the
falling edge of DOTCLK, half a period after they change.

Board connection
================

* The SPI port is point-to-point, with the master and this chip alone on
  their bus. MISO is a push-pull ``sg13g2_IOPadOut16mA`` that is driven at all
  times and never released. It is 0 while CSn is high and TEST is 0 (within
  20 ns of CSn rising), carries the read data in a read frame, and with TEST
  at 1 carries scan chain output 1 whatever CSn is. A second device on MISO
  would drive against it.
* The board load stays 10 pF on every output, MISO included, as the timing
  assumes.
* TEST and SE are tied low in the printer.
* HSYNC, TOP and RSTn may come from any clock domain.

Resets and power-up
===================

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 22 38 40

   * - reset
     - minimum
     - clears
   * - RSTn low
     - 100 ns with CLK and HCLK running, 200 ns in test mode (CLK at 40 ns)
     - every register and handshake in the CLK, HCLK and DOTCLK domains, and holds the SPI frame logic
   * - SOFT_RESET at 1 (CONTROL bit 0)
     - 64 CLK cycles between the write that sets it and the write that clears it
     - parser, decoder, render unit, drain and host FIFO. Registers other than LINE and LAST_SEGMENT (which read 0), SPI and DOTCLK are left alone
   * - CSn high
     - 100 ns, between frames and after RSTn rises before the first frame
     - SPI frame logic

Two SPI write frames at 20 MHz are always more than 64 CLK cycles apart, so
the soft reset minimum holds by itself. RSTn overrides the other resets.

At power-up:

#. Ramp VDD and IOVDD with RSTn low, TEST and SE at 0 and CSn high.
#. Start CLK and HCLK, and hold RSTn low for at least 100 ns with both
   running. If HCLK is still stopped when RSTn rises, the HCLK domain stays in
   reset until 2 HCLK edges have passed, and HREADY stays 0.
#. Release RSTn. DOTCLK starts, and the chip clears its band memories with
   BUSY at 1 and HREADY at 0. HREADY rises within 4.5 us plus 6 HCLK cycles
   with HCLK running, and BUSY falls when the clear is done.
#. Keep CSn high for 100 ns after RSTn rises, then read ID (0x00, reads
   0x4A) and CONFIG (0x01, reads 0x12) to confirm the part.
#. Set the margins and IRQ_ENABLE, then send the first page.

Test
====

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - mode
     - TEST
     - SE
     - use
   * - functional
     - 0
     - 0
     - normal operation, and memory BIST through the SPI registers
   * - scan shift
     - 1
     - 1
     - CLK at 25 MHz or less
   * - scan capture
     - 1
     - 0
     - one or more CLK pulses between shifts

With TEST at 1 every domain runs on CLK through its clock multiplexer, every
clock gate is forced on, and the asynchronous resets follow RSTn directly.
TEST may change only while RSTn is low or while every clock is stopped. The
chain outputs reach their pads through a ``sg13g2_mux2_2`` selected by TEST.

.. list-table:: Scan chains on r35
   :header-rows: 1
   :widths: 10 30 30 30

   * - chain
     - scan in (pin)
     - scan out (pin)
     - flops
   * - 0
     - HDATA[0] (47)
     - HREADY (37)
     - 1,343
   * - 1
     - HDATA[1] (46)
     - MISO (10)
     - 1,344
   * - 2
     - HDATA[2] (45)
     - IRQ (13)
     - 1,344
   * - 3
     - HDATA[3] (44)
     - BUSY (14)
     - 1,344

The lengths come from our scan shift simulation on r35's final netlist
(``make scan-sim``), which shifted 288 bits through each chain and passed.
Of 5,387 flops, 5,375 are in the chains. The 12 left out are the two DOTCLK
divider flops, the VDO and LVALID registers, which run on the divided clock,
and the eight falling-edge flops of the SPI output shift register.

Memory BIST
-----------

A BIST run is started over SPI by writing BIST_START (bit 1) of CONTROL at
0x02, which is a write frame of 0x02 then 0x02. The chip first raises the
host hold and then accepts the run only when it is idle (host FIFO empty,
parser between segments, render unit idle, no page active, band clear done),
with SOFT_RESET at 0 before the write and no run in progress. Otherwise it
sets EVENTS.BIST_REFUSED (bit 7) and drops the hold.

The run is a March C- over all eleven macros in parallel, through their own
BIST ports at 115.2 MHz, which the bist mode times. While it runs,
STATUS.BIST_RUNNING and BUSY are 1, HREADY, VDO and LVALID are 0, DOTCLK runs
and the SPI port works as usual. At the end EVENTS.BIST_DONE (bit 6) is set,
which raises IRQ when bit 6 of IRQ_ENABLE is 1, and the band clear follows as
after a reset. The testbench's bist run measured 5,149 CLK cycles (44.7 us)
from the 16th SCLK rising edge of the write to IRQ rising, against a limit of
8,000 (r35 sign-off, bench group).

.. list-table:: BIST pass bits
   :header-rows: 1
   :widths: 22 10 10 58

   * - register
     - address
     - bit
     - macro
   * - BIST_PASS_LO
     - 0x0A
     - 0
     - ``u_ctx``, context memory (256 x 32, two ports)
   * -
     -
     - 1, 2
     - ``u_pat0``, ``u_pat1``, pattern memories
   * -
     -
     - 3 to 6
     - ``u_gray0`` to ``u_gray3``, gray memories
   * -
     -
     - 7
     - ``u_band0``, band memory
   * - BIST_PASS_HI
     - 0x0B
     - 0 to 2
     - ``u_band1`` to ``u_band3``, band memories
   * -
     -
     - 7
     - BIST_DONE_LEVEL, 1 once a run has finished

A pass bit is 1 when its macro returned the expected data on every read of
the run, so a clean run reads 0xFF and 0x87. A read frame is 0x8A or 0x8B,
a turnaround byte, then the data byte. The bits keep their values until the
next run is done, and RSTn clears them.

Process monitor keep-out
========================

The 400 x 400 um area at the northeast corner of the core is reserved for the
process monitor of the previous part. In die coordinates it spans
(2049.44, 2049.44) to (2449.44, 2449.44) um, and the core (362.88, 362.88) to
(2449.44, 2449.44) um. The floorplan check in CI holds it free of rows, cells
and Metal1 to Metal5 shapes. We read r35's sealed GDS over the area, shrunk
by 1 um since fill tiles outside it touch its edge, with KLayout. It holds
only the core grid's straps, ten on TopMetal1 and ten on TopMetal2 (2.2 um
wide, VDD and VSS), with 50 TopVia2 cuts where straps of one net cross, the
die's two boundary layers, and no fill on any layer. Sign-off's DRC, density included,
reported no marker there with the area empty.

Left for the integrator to do there:

* place the monitor on Metal1 to Metal5 inside the area,
* take its supply, if it runs from the core's 1.2 V, from the TopMetal1
  straps through TopVia1 to Metal5,
* bring out its signals, because no pad of the 48 and no core net is
  reserved for it,
* fill the area to the kit's density rules once the monitor is in,
* run DRC and LVS on the merged layout.

Hand-off views
==============

``make views`` (flow/views.mk) writes the views of the routed chip into
build/views/, and ``make signoff`` ends with it. The SPEF comes from
sign-off's own extraction, so the views follow a sign-off run. The target
fails on a missing input or an empty view. On r35 (in its ``make
signoff``) it wrote every view: the GDS of 177,215,112 bytes, the LEF of
24,137, the netlists of 6,484,750 and 7,981,303, the Liberty models of
15,882, 15,879 and 15,882 (slow, typical, fast), each SPEF of about
59,705,075 and the SDC of 9,281 (func), 10,055 (bist) and 8,076 (shift). The LEF has the 26 signal pins, each on TopMetal2 inside its own bond
pad (scripts/write_views.tcl checks this against doc/pads.csv), and each
Liberty model was read back in a fresh session with the LEF's 30 pins
(scripts/check_timing_view.tcl). The models are written with the DOTCLK
generated clock removed, since its arcs would name DOTCLK as their own
related pin, so DOTCLK, VDO and LVALID have no arcs and the func SDC
carries their window.

``make view-check`` (flow/views.mk, run at the end of ``make views``)
compares each Liberty model with the flat chip at the synchronous pins, one
session a side and corner (scripts/compare_timing_view.tcl and .py). The
flat side reads the final database, the corner's SPEF and the func SDC as
the models were written; the model side wraps the model's cell in a top of
the same pins under constraints/jbd_view_check.sdc, the same port budgets,
clocks, load and uncertainty. The model must repeat the flat chip's slack
with the on-chip derates set to 1 within 25 ps. On r35's views (the check
run by hand on r35's build) it does at every corner: exactly at 23 of the
25 compared checks, and within 21 ps at the hold of HREADY and MISO.

The models carry **no on-chip variation**: write_timing_model leaves the
derates of 0.95 and 1.05 out of the arcs, so a model's slack is higher than
sign-off's by up to 0.348 ns at the slow corner, 0.213 at the typical and
0.144 at the fast (MISO's setup each time). CSn's setup is not compared: its
worst flat path goes to the CLK domain's CSn synchronizer under the
crossing's set_max_delay -ignore_clock_latency (sign-off slack 6.004 ns at
the slow corner), which a model cannot carry, so the model gives the SCLK
registers' slack (8.834 ns).

.. list-table:: Worst slack at the pins, slow corner, func mode, r35 (ns)
   :header-rows: 1
   :widths: 28 10 16 16 30

   * - pins
     - check
     - sign-off (flat, derated)
     - model
     - worst pin
   * - HDATA[7:0], HVALID
     - setup
     - 3.700
     - 3.994
     - HVALID
   * - HDATA[7:0], HVALID
     - hold
     - 2.380
     - 2.530
     - HDATA[0]
   * - HREADY
     - setup / hold
     - 4.698 / 5.997
     - 5.033 / 6.332
     -
   * - MOSI
     - setup / hold
     - 7.435 / 11.026
     - 7.610 / 11.154
     -
   * - CSn
     - setup / hold
     - 6.004 / 26.934
     - 8.834 / 27.114
     - setup not compared
   * - MISO
     - setup / hold
     - 12.424 / 6.237
     - 12.772 / 6.589
     -

A board or system timing run with the models must allow for the on-chip
variation above, up to 0.35 ns at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 12 34 28 26

   * - view
     - file
     - content
     - use
   * - GDS
     - ``jbd_chip.gds``
     - the sealed layout with pad ring, seal ring and fill, copied from ``make sealed-gds`` (scripts/finish_gds.py)
     - mask data, DRC and LVS of the merged layout
   * - LEF
     - ``jbd_chip.lef``
     - abstract with the die outline and the pins at the bond pads (scripts/write_views.tcl)
     - bond diagram and placement at the next level
   * - Liberty
     - ``jbd_chip_slow_1p08V_125C.lib``, ``jbd_chip_typ_1p20V_25C.lib``, ``jbd_chip_fast_1p32V_m40C.lib``
     - timing model at the pins in the func mode, one session a corner (scripts/write_timing_view.tcl)
     - board and system timing
   * - netlist
     - ``jbd_chip.v``, ``jbd_chip_power.v``
     - final Verilog netlist without and with supply pins (scripts/write_views.tcl)
     - gate-level simulation, and LVS with the supply pins
   * - SPEF
     - ``jbd_chip_slow_1p08V_125C.spef``, ``jbd_chip_typ_1p20V_25C.spef``, ``jbd_chip_fast_1p32V_m40C.spef``
     - parasitics of each corner, copied from sign-off's extraction
     - timing the netlist again
   * - SDC
     - ``jbd_chip_func.sdc``, ``jbd_chip_bist.sdc``, ``jbd_chip_shift.sdc``
     - constraints of each mode with the board constraints, as the timer reads them (scripts/write_mode_sdc.tcl)
     - timing the netlist again

What is not signed off
======================

The chip of release 1.0 is r35 (runs/r35_release.rst), one ``make
signoff`` of ``0e27ae1`` on a fresh clone; r36, the same of the release
commit ``aa1cb31``, gave the same final database and figures
(runs/r36_release_rebuild.rst). It met setup, hold, clock slew,
port skew, every Liberty limit, DRC (no marker), LVS, antenna, IR drop, the
grid and gate-level simulation in every mode and corner, and the own checks
and the BIST load passed on it. Sign-off's verdict is SIGNOFF OPEN, and
with the release bars (``--release``) SIGNOFF FAIL, on the two rows of the
pending list (tb/pending) below:

.. list-table::
   :header-rows: 1
   :widths: 16 24 34 26

   * - row
     - figure
     - cause
     - state
   * - routing, top layer
     - 26 ports on TopMetal2
     - sign-off counts the signal ports, which stand on the bond pads
     - a fault of the check. Our top-layer check finds no signal wire above Metal5
   * - mutants
     - 23 of 30 caught (77%, limit 85%)
     - none of the seven survivors changes an output that the interface specification defines
     - no effect at the pins
