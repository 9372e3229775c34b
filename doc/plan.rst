==========================
JBD halftone decoder: plan
==========================

The JBD chip decodes JBIG2 pattern dictionaries and halftone regions and
prints them as a 600 dpi raster for a 50 ppm laser engine. It is one flat level
(``jbd_chip``) in IHP SG13G2: a ring of 48 kit pads around the core
``jbd_core``, which holds about 35,000 standard cells and eleven kit SRAM
macros and runs at 115.2 MHz. Data enters at the west pads, is decoded in
the northwest, is stored in pattern and gray memories along the north and west
edges, is composed by the lanes into band memories along the east edge and
leaves at the east pads.

What the chip does at its pins and registers is specified in JBD halftone
decoder: ports and registers. This note gives the structure, the floorplan,
the clocking and the budgets behind it. We do not harden partitions, because
at this size the chip routes flat in one run and a partition would only add
abstracts and budgets.

Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 18 20 12 50

   * - unit
     - module
     - clock
     - function
   * - host FIFO
     - ``jbd_host_fifo``
     - HCLK, CLK
     - 16 bytes, Gray-coded pointers, drives HREADY
   * - segment parser
     - ``jbd_parser``
     - CLK
     - segment headers and fixed fields, skips unsupported segments by length, issues render commands
   * - arithmetic decoder
     - ``jbd_mq_decoder``
     - CLK
     - MQ decoder with the Qe table as logic, context memory read and write-back
   * - context former
     - ``jbd_context``
     - CLK
     - 10-bit contexts for templates 2 and 3, previous-row windows, HENABLESKIP
   * - pattern writer
     - ``jbd_pattern_writer``
     - CLK
     - collective bitmap rows into pattern memory
   * - Gray accumulator
     - ``jbd_gray_accum``
     - CLK
     - Gray decoding of each plane into gray memory by read-modify-write
   * - grid generator
     - ``jbd_grid``
     - CLK
     - walks (mg, ng), computes cell positions, clips to the region and the open half-band, reads and clamps the gray value
   * - pattern fetch
     - ``jbd_pattern_fetch``
     - CLK
     - reads one pattern word (four rows) a request and hands each row to the lane of its line
   * - composition lane
     - ``jbd_lane``, four
     - CLK
     - masks and shifts its row, read-modify-write on its own band bank, forwards in-flight writes, region fill
   * - half-band sequencer
     - ``jbd_band_ctrl``
     - CLK
     - opens, clears and closes half-bands, band clear after reset
   * - raster drain
     - ``jbd_drain``
     - CLK, DOTCLK_DIV
     - DOTCLK divider, HSYNC and TOP synchronizers, line and page counts, margins, serializer, VDO and LVALID registers
   * - SPI slave
     - ``jbd_spi``
     - SCLK
     - mode 0 frames, request and acknowledge toggles to the register file
   * - register file
     - ``jbd_regs``
     - CLK
     - control, status, events, margins, BIST results, soft reset and the host hold handshake
   * - BIST
     - ``jbd_bist``, ``jbd_bist_collar`` (eleven)
     - CLK
     - March C- on all macros in parallel through their BIST ports

The decode group (``jbd_decode``) and the render group (``jbd_render``) meet at
a command channel in stream order and at the pattern and gray memories. The
parser does not start a new dictionary or region while the render unit is
busy, so these memories belong to one group at a time and need no
arbitration.

Decoder loop
------------

Each decision selects the next context, so the decoder is a two-cycle
recurrence through the context memory that pipelining cannot break. In the
first cycle port A reads the word of CX(n) and its read data is captured in a
register at the macro pins, with no logic in between. In the second cycle the
state byte is selected from the word, passes the Qe table, and A - Qe is
compared with C high (the conditional exchange in parallel). The decision picks
one of the two speculative next contexts, which goes to the port A address.
The new state of CX(n) is written through port B one cycle later. Reads fall on
even cycles and writes on odd cycles, so the ports never meet on a word in one
cycle. When CX(n + 1) equals CX(n), the new state is forwarded in place of the
stale read.

.. list-table:: Loop budget at the slow corner (1.08 V, 125 C)
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - ns
     - basis
   * - **cycle 1:** context read data (A_CLK to A_DOUT)
     - 5.50
     - kit Liberty
   * - wire to the capture register
     - 0.30
     - estimate
   * - capture register setup
     - 0.15
     - estimate
   * - **cycle 1 total**, against 8.68 - 0.26 = 8.42
     - 5.95
     - slack 2.47
   * - **cycle 2:** capture register clock to output
     - 0.40
     - estimate
   * - byte select and forwarding mux
     - 0.45
     - estimate
   * - Qe table (7-bit index, 16-bit Qe)
     - 1.30
     - estimate
   * - A - Qe, 16 bits
     - 1.30
     - estimate
   * - compare with C high and exchange
     - 1.20
     - estimate
   * - select of the next context (8-bit address)
     - 0.50
     - estimate
   * - wire to the port A address pins
     - 0.60
     - estimate
   * - address setup at the macro (negative in the kit Liberty, taken as 0)
     - 0.00
     - kit Liberty
   * - **cycle 2 total**, against 8.42
     - 5.75
     - slack 2.67

The decoder therefore sustains one decision every two cycles, also across line
and plane boundaries, because the next row's context windows are prefetched.
Previous rows of a collective bitmap are read back from pattern memory, which
is one 64-bit word for every 64 pixels (four 16-bit rows) and keeps up even at
a pattern width of 1.

Lanes
-----

Lane k owns band bank k (line mod 4 = k) and composes only the rows of a cell
whose lines fall in that bank, so the lanes never contend. One pattern word
feeds a row to every lane, and each lane keeps a short row queue so that a cell
split across a half-band edge costs no extra fetches. A lane row spans at most
two band words. The lane pipeline is read, capture, combine, write. When a read
address matches a write still in its pipeline, the lane takes the combined word
from the pipeline.

.. list-table:: Lane read budget at the slow corner
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - ns
     - basis
   * - band read data (A_CLK to A_DOUT)
     - 6.60
     - kit Liberty
   * - wire to the capture register next to the pins
     - 1.30
     - budget
   * - capture register setup
     - 0.15
     - estimate
   * - setup uncertainty
     - 0.26
     - specification
   * - total against 8.68
     - 8.31
     - slack 0.37

The 0.37 ns left is all the skew that the macro clock and the capture clock may
have, so the capture registers are placed in the channel at the macro pins and
the macro clocks may be scheduled early. The same rule holds at every
512 x 64 macro.

With LANES below 4, lane k owns the banks b with b mod LANES = k, and the cell
time grows by 4 / LANES. The first synthesis gave 36,218 standard cells with
four lanes and 34,690 with two (without the buffers that ABC inserts and the
floorplan removes), both above the planned 31,000. We build with LANES = 2,
the count nearest the plan. A cell then takes 19 cycles in the bench workload,
which is 9.5 cycles scaled to four lanes, against the target of 32.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - instance
     - kit macro
     - map
   * - ``u_ctx``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - context cx at word cx[9:2], byte cx[1:0], byte = {MPS, state[6:0]}. Port A reads, port B writes with the byte mask
   * - ``u_pat0``, ``u_pat1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - pattern p in bank p[0], word {p[7:1], row[3:2]}, row in bits 16 x row[1:0] upward, column c at bit 16 x row[1:0] + c. Columns from HDPW up are 0
   * - ``u_gray0`` to ``u_gray3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - cell (ng, mg) in bank mg[1:0], word {mg[6:2], ng[6:3]}, byte ng[2:0]
   * - ``u_band0`` to ``u_band3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - page line L, half-band hb = L / 12, l = L mod 12: bank l mod 4, word (hb mod 2) x 240 + (l / 4) x 80 + x / 64, bit x mod 64

Read data arrives in the cycle after the access, and it is captured at the
macro pins with no logic in between. A_DLY and B_DLY are tied to 1 and unused
byte masks are tied high in the wrappers (``jbd_sram_512x64``,
``jbd_sram_ctx``). The band memories use words 0 to 479 of 512.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 54

   * - clock
     - source
     - period
     - use
   * - CLK
     - CLK pad, north
     - 8.68 ns
     - core
   * - DOTCLK_DIV
     - bit 1 of a 2-bit counter in the drain, through ``jbd_clock_buffer`` (``u_dotclk_buffer``)
     - 34.72 ns
     - VDO and LVALID registers
   * - DOTCLK
     - DOTCLK_DIV forwarded to its pad
     - 34.72 ns
     - generated clock on the output port
   * - HCLK
     - HCLK pad, west
     - 20 ns
     - FIFO write side and HREADY
   * - SCLK
     - SCLK pad, south
     - 50 ns
     - SPI frame logic, only while CSn is low

The VDO and LVALID registers run on the divided clock itself, so the window
check against the forwarded DOTCLK pairs like edges. The divider counter is
reset by RSTn alone, so DOTCLK keeps running through soft reset and BIST.

RSTn is asynchronous. The CLK and HCLK domains each have a ``jbd_sync`` reset
synchronizer (asynchronous assertion, release after two stages). The datapath
reset in the CLK domain also follows soft reset and BIST, behind the host hold
handshake. The SPI frame logic is reset by CSn high and held by a flag that
RSTn sets. The lengths and the effects are specified in the ports and
registers note (section Resets).

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 34 40

   * - mode
     - TEST
     - SE
     - clocks timed
     - purpose
   * - func
     - 0
     - 0
     - CLK, DOTCLK_DIV, DOTCLK, HCLK, SCLK
     - normal operation
   * - bist
     - 0
     - 0
     - as func, BIST_EN of every macro at 1
     - March run at 115.2 MHz
   * - shift
     - 1
     - free
     - CLK at 40 ns for every domain (HCLK and SCLK domains through ``jbd_clock_mux``)
     - scan shift and capture

In test mode the asynchronous resets follow RSTn directly (a mux after each
reset synchronizer), and every clock gate is forced on through its SCE pin.
TEST may change only while RSTn is low or while every clock is stopped.
Registers keep their values across a change of TEST with the clocks stopped,
so a register written in test mode reads back after TEST falls. The
testbench starts each run with TEST at 1 while RSTn falls, so that every
reset net sees a falling edge from a random simulator start, and lowers TEST
before RSTn rises.

Clock tree
----------

CLK enters at the north pad. The pad's core-side output is weak (0.79 ns of
slew into the 285 fF of release 1.0's root wire at the slow corner), so a
``sg13g2_buf_16`` beside each clock input pad (CLK, HCLK, SCLK) drives the
wire to its tree. Each clock gate (``sg13g2_slgcp_1``, the kit's only size)
and each clock multiplexer of the HCLK and SCLK domains drives a buffer
placed beside it before the tree is built, and the tree builder grows a
subtree from each of these buffers. The DOTCLK_DIV tree has two registers
behind the divider, and its buffer is left as it is.

The tree builder makes an H-tree of leaf clusters of at most 8 sinks within
50 um (the kit's fanout limit), with repeaters every 400 um; at 200 um the
register tree has two more levels and its median register comes 0.43 ns
later on the tree stage (runs/t38_tree_trials.rst). It runs without dummy
loads and without its obstruction handling, which moves branch buffers of
the register tree off the edge corridors' placement blockages by up to
1.2 mm, away from their sinks; detailed placement moves a buffer that lands
on a macro by less than half the macro's height. After the tree is built:

* every clock buffer over the fanout of 8 gets a twin that takes half of its
  loads,
* each clock gate's clock input and each clock multiplexer's CLK input is
  moved to a tap on an ancestor net, chosen so that the median register
  behind it arrives with the median of the other CLK registers
  (``flow/clock_taps.tcl``); in shift mode this balances the HCLK and SCLK
  port registers with the CLK ones,
* the macros' clock pins, kept off the clock net while the tree is built,
  hang on a chain of clock buffers of their own (``flow/clock_taps.tcl``),
* every clock buffer is sized for its load (``flow/tree_sizes.tcl``).

The clock gates' and multiplexers' taps are chosen with TEST held high, as
in shift mode, so that the HCLK and SCLK registers' arrival is CLK's
through input A1; with TEST free, as the flow's constraints leave it, their
late arrival is HCLK's or SCLK's through A0. Each tap takes the ancestor
net whose arrival, with the tap, comes nearest to the branch's target.

Sizing starts every buffer at the smallest size of ``CLOCK_BUFFER_SIZES``
and steps up any buffer with a sink over ``CLOCK_SINK_SLEW`` (0.10 ns at the
slow corner on the placement estimate) until none is over or it has the
largest size. A buffer still over at the largest size drives a long wire,
and its far registers get a buffer among them. So does any register more
than ``CLOCK_SINK_REACH`` (200 um) from its leaf driver, whatever its
estimated slew, since the placement estimate misses such wires: routed,
they run about twice their half perimeter, with 0.18 to 0.48 ns of slew at
the slow corner (runs/t46_far_sink_trials.rst). A far buffer does not help
a register across a macro from its driver, since the driver still drives
the wire round the macro (runs/r46_candidate.rst). With ``CLOCK_REHOME`` such a
register, one that no L-shaped wire reaches from its driver clear of the
macros, moves to the nearest leaf of the same clock gate, multiplexer or
pad that reaches it clear of them, within 200 um and under the fanout
limit (runs/t46_far_sink_trials.rst); the released flow leaves it off. The
target leaves room below the post-route repair's own threshold (0.18 ns at
the slow corner), so the repair has no clock edit to make; sign-off's
limit is 150 ps at the typical corner.

The flow's clock wire estimate is sign-off's extraction of r39's clock
nets, 1.08 ohm/um and 0.174 fF/um before the corner factor
(``flow/layer_rc.tcl``), where the platform gives 2.49 ohm/um and 0.145 fF/um;
with it the tree stage reads r39's CLK registers 0.02 ns later than
sign-off on average (sd 0.09 ns), against 0.20 ns with the platform's. A
400 um segment adds about 78 fF at the slow corner and stays within one
buffer's drive. Wires that the router takes round a macro are the
exception: registers behind a net of the band column that crosses its
macros arrive up to 0.45 ns later at sign-off than on the tree stage
(r39, runs/t40_tree_trials.rst).

Macro clock chains
------------------

The macros' clock pins sit on the macros' edges, up to 2.3 mm of wire from
the clock pad, too far for one buffer to drive (r39's single taps drove
up to 1.5 mm of wire with up to 0.96 ns of slew,
runs/t40_tree_trials.rst). A root buffer beside the CLK pad's buffer, fed
from the pad like it, starts a chain for each macro, or for each pair of
macros whose clock pins face each other across one channel (band0 and band1, band2 and band3, gray0
and gray1, gray2 and gray3). The chain's buffers (``sg13g2_buf_16`` before
sizing) stand at most ``CLOCK_TAP_SPACING`` (800 um) apart on the path that
crosses the fewest macros (the two L shapes and the Z shapes through the
middle of the core), and the last one stands in the channel beside the
pins. A wire over a macro can use only Metal5, which is closed along the
pin edges, so the router takes it round the macro's end. The chain starts
at the root or at an ancestor net of the macro's earliest capture register,
whichever gives the arrival nearest below that register's less the macro's
lead (``CLOCK_MACRO_LEADS``, release 1.0's leads at sign-off), each chain
buffer taken as ``CLOCK_TAP_STAGE`` (0.20 ns). A chain's arrival is bound by
its length: at about 0.2 ns a stage, the band0 and gray0 pins come 1.65 ns
after the pad on the tree stage, and band2's 1.44 ns
(runs/t40_tree_trials.rst).

Where a macro's lead still falls short, its early capture registers on each
leaf net move to a leaf buffer of their own beside them
(``CLOCK_CAPTURE_SPLIT``, ``sg13g2_buf_4``), fed from their old leaf's
output through a ``CLOCK_CAPTURE_DELAY`` buffer (``sg13g2_buf_2``, about
0.16 ns) beside it, one more each round (``CLOCK_CAPTURE_ROUNDS``, 5 at
most), until they arrive at the macro's pins plus its lead and
``CLOCK_LEAD_MARGIN`` (0.35 ns), or one of them would pass the upper bound
of ``CLOCK_WINDOW`` (2.95 ns on the tree stage). Fed from the old leaf's
output, whose wire already reaches them, the group adds no wire to the
branch nets, and no ``sg13g2_buf_2`` drives a long wire
(runs/r42_candidate.rst, runs/r44_candidate.rst). A capture register that
also launches one of the macro's inputs is left where it is, since its
delay would come off that input's setup. The other registers of the leaf
keep their arrival.

The margin covers the leads' fall from the tree stage to sign-off, up to
0.29 ns at band2 and band3, whose chain's last wire the router takes round
the channel's end (r41, runs/t42_capture_trials.rst). With it and the
bound of 2.95 ns the CLK registers arrive at 2.088 to 2.962 ns on the tree stage,
and every macro keeps release 1.0's lead at sign-off
(runs/t42_capture_trials.rst, runs/r51_eco_stages.rst). The 2.5 ns bound on
the registers' arrival is given up to these leads, since the chains bring
the macros no earlier than 1.03 to 1.65 ns on the tree stage.

A twin of a clock pad's buffer stands beside it, so that the pad's weak
output drives no wire (placed among its loads, one stood 160 um away and
saw 0.57 ns of slew on trial e33).

Two further steps are written and left off (``CLOCK_BALANCE_REACH`` and
``CLOCK_UNCROSS_REACH`` at 0), since on the trials they put registers later
at global route, not earlier (runs/t40_tree_trials.rst): moving leaf
buffers whose registers arrive outside a window to a nearby net
(``flow/clock_balance.tcl``), and moving clock buffers, or adding
repeaters, so that no clock wire crosses a macro.

The tree is built to these figures at the slow corner with sign-off's
extraction:

* CLK at the registers within 2.5 ns of the pad, and within 0.7 ns of each
  other (given up to the leads, see above),
* clock pin slew at most 150 ps at the typical corner (sign-off's limit),
* port registers of each mode within 1.2 ns of their mean arrival (port
  skew),
* each macro's lead over its capture registers at least release 1.0's,
* no clock edit left for the post-route repair.

The measured insertion delay and skew of each clock group come from
``make clock-report``, and those of the tree stage from ``make
tree-report``, and are recorded with each run in runs/.

Repair after the tree
---------------------

Setup and hold are repaired after the tree stage on the placement estimate
(``flow/post_cts.tcl``), whose clock arrivals are within 0.02 ns of
sign-off's on average. At global route the stage repairs setup only
(``flow/global_route.tcl``): the global router's estimate reads the clock
tree late and unevenly (0.55 ns late on average against sign-off on r39,
runs/t40_tree_trials.rst), so hold repair there adds delay cells that the
routed chip does not need, and they take setup from the paths they sit on.
Hold is repaired again after routing, on the extracted routes at the slow
and fast corners, in every round of the post-route repair
(``flow/eco_route.tcl``). That repair's timer has no parasitics for the
nets it adds, so each buffer that a round adds is sized for its load,
estimated from the net's half perimeter before the round's routing.

Every incremental global route of the stage may end with overflow, as its
main route may. The guides that the router marks congested are unmarked
before detailed routing (``flow/post_global_route.tcl``), which settles the
overflow.

Two ECO stages follow the repair rounds. The rounds time one session with
both corners loaded and the flow's merged constraints. Such a session
reads some hold slacks at the fast corner higher than a session with the
fast corner alone, which is how sign-off times the chip, and the rounds do
not judge port skew. Each stage times one mode and one corner in a session
of its own:

* Port skew (``flow/eco_port_skew.tcl``). In shift mode every scan
  flip-flop is a port register, held within 1.2 ns of the mean clock
  arrival. The capture delays put some of them late, so a register later
  than the mean by 1.10 ns (slow corner) loses the capture delay nearest to
  it, when the registers behind that delay keep 0.5 ns of setup slack.
* Hold in each mode (``flow/eco_hold.tcl``). Each mode is timed at the fast
  corner, and each endpoint under 0.05 ns gets a delay cell
  (``sg13g2_dlygate4sd3_1``). The margin covers the difference between the
  stage's extraction of the routed database and sign-off's of the filled
  chip (22 ps at the worst endpoint, runs/r51_eco_stages.rst).
* Sign-off DRC markers (``flow/eco_drc.tcl``). The kit's technology LEF
  states no space or notch rule inside one net, so the detailed router can
  leave a Metal2 notch under 0.21 um (M2.b) that only sign-off's deck
  marks. ``flow/drc_markers.csv`` lists each such marker of a build of this
  flow, by layer and position; the stage routes again every net whose wire
  on that layer lies within 0.3 um of a marker, and stops when a marker
  reaches no wire. It runs after the hold stage, and again when the list
  changes.

Pins and pads
=============

The ring has 26 signal pads, 6 VDD, 6 VSS, 5 IOVDD and 5 IOVSS. The pad ring
script reads the list below. Position counts from the west end of the north
and south sides and from the south end of the east and west sides. The west
pads face the host FIFO, CLK sits in the middle of the north side between a
VDD and a VSS pad, and the video pads face the mouths of the lane channels.

.. csv-table:: Pad list
   :file: pads.csv
   :header-rows: 1

.. list-table::
   :header-rows: 1

   * - side
     - signal pads
     - supply pads
     - count
   * - west
     - HDATA[7:0], HVALID, HCLK, HREADY
     - VDD, VSS
     - 13
   * - south
     - RSTn, TEST, SE, CSn, SCLK, MOSI, MISO, IRQ, BUSY
     - VDD, VSS, IOVDD, IOVSS
     - 13
   * - east
     - HSYNC, TOP, VDO, DOTCLK, LVALID
     - VDD, VSS, 2 IOVDD, 2 IOVSS
     - 11
   * - north
     - CLK
     - 3 VDD, 3 VSS, 2 IOVDD, 2 IOVSS
     - 11

Every output, MISO included, uses ``sg13g2_IOPadOut16mA``. MISO was first planned
on the tri-state pad, whose delay tables end at 10 pF, below MISO's 10.25 pF
with the pad's own pin. The SPI port is point-to-point, so MISO is driven at
all times.
The board load of 10 pF is above the pads' Liberty max_capacitance at the
slow corner (about 2.2 pF), so each output pad's PAD pin is listed as a
[[timing.macro_pin]] and timed from the pad's delay tables, which reach 15 pF.
At 10 pF the output pad takes about 4.4 ns at the slow corner (kit Liberty).

Scan shares pins. Chains 0 to 3 enter at HDATA[0] to HDATA[3] and leave through
a ``sg13g2_mux2_2`` in the paths of HREADY, MISO, IRQ and BUSY
(``u_scan_mux_hready``, ``u_scan_mux_miso``, ``u_scan_mux_irq``,
``u_scan_mux_busy``), selected by TEST.

Timing budgets
==============

Pad and clock tree delays below are estimates until the first placed timing.
Port budgets count from the mean clock arrival at the port registers.

Host port
---------

The host launches HDATA and HVALID between 2 ns and 12 ns after an HCLK edge.
At the pins they are stable from 12 ns to 22 ns, so the capture edge at 20 ns
has 8 ns before it and 2 ns after it. The SDC gives input delays of 12 ns max
and 2 ns min against HCLK at the pin.

HREADY must reach the host 8 ns before its next edge (host setup), so it is
constrained with an output delay of 8 ns max (20 - 12 ns clock-to-out) and
0 ns min.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - HREADY path
     - ns
     - basis
   * - HCLK input pad
     - 0.40
     - kit Liberty
   * - HCLK tree to the HREADY register
     - 1.00
     - estimate
   * - register clock to output
     - 0.40
     - estimate
   * - scan mux and wire
     - 0.60
     - estimate
   * - output pad into 10 pF
     - 4.40
     - kit Liberty
   * - uncertainty
     - 0.26
     - specification
   * - total against 12
     - 7.06
     - slack 4.94

The HDATA and HVALID registers sit next to the west pads. Their hold check sees
2 ns of host hold plus the input pad against the HCLK tree latency, so that
latency must stay below about 2.2 ns (estimate).

SPI at 20 MHz
-------------

SCLK has 25 ns half periods. The SPI timing at the pins is specified in the
ports and registers note (section SPI register port), and the SDC constrains
MOSI, CSn and MISO against SCLK accordingly.

* MOSI is sampled on the rising edge with 10 ns of setup and hold at the pins.
  Pad and tree delays of about 1.2 ns (estimate) leave more than 8 ns each.
* MISO is launched on the falling edge and must be valid 20 ns later. Its path
  (pad 0.4, tree 0.8, register 0.4, scan mux and wire 0.6, output pad into
  10 pF 4.4) is about 6.6 ns (estimate), a slack of about 13.4 ns.
* CSn is synchronous to SCLK in mode 0: it falls half a period before the first
  rising edge and rises half a period after the last falling edge. Its
  asynchronous reset of the frame logic therefore has 25 ns for recovery and
  removal.
* A read request toggles at the 8th rising edge. The CLK side needs about
  3 cycles of synchronizer, 2 for the access and the acknowledge, and the
  acknowledge then needs at most 3 SCLK rising edges to cross back. That is
  about 195 ns against the 375 ns (7.5 periods) to the 16th falling edge, where
  the read data is loaded. At a slower SCLK the margin grows.
* A write is complete at the 16th rising edge and reaches the register within
  5 cycles, inside the 8 cycles that are specified.

Video
-----

VDO and LVALID are launched by DOTCLK_DIV, and DOTCLK is the same clock net
forwarded through an identical pad into the same load. The window at the pins
is checked with an output delay of -2 ns max and +2 ns min against the
forwarded clock, with multicycle 0 for setup and -1 for hold. The difference
between the two paths is the register's clock to output and the wire, about
0.6 ns (estimate), so 1.4 ns of the 2 ns window is left. The registers and the
clock buffer are placed together by the east pads.

HSYNC latency
-------------

The specification allows at most 10 cycles from the HSYNC edge at the pin to
the DOTCLK edge that launches pixel 0 (margin 0). The first word of the line is
already in the serializer when HSYNC comes.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - stage
     - cycles
     - basis
   * - input pad and wire, capture by the first synchronizer stage
     - 0 to 1
     - asynchronous
   * - second synchronizer stage
     - 1
     - design
   * - edge detect register
     - 1
     - design
   * - line start (margin counter, serializer select)
     - 1
     - design
   * - wait for the next DOTCLK_DIV rising edge, VDO and LVALID launch
     - 1 to 4
     - free-running divider
   * - clock buffer and DOTCLK pad to the pin
     - about 0.7
     - estimate
   * - total
     - 4.0 to 8.7
     - limit 10

Crossings
---------

Every crossing goes through ``jbd_sync`` or is a bus held stable while a
synchronized flag crosses. Each has a set_max_delay -ignore_clock_latency of at
most one CLK period (8.68 ns) with set_false_path -hold, and each has its
reason in the SDC. In shift mode every domain runs on CLK, so these paths are
timed as ordinary paths with no crossing exceptions.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - crossing
     - from, to
     - bound and reason
   * - FIFO write pointer (5-bit Gray)
     - HCLK to CLK
     - 8.68 ns, keeps bit skew below one CLK period
   * - FIFO read pointer (5-bit Gray)
     - CLK to HCLK
     - 8.68 ns, as above
   * - FIFO data
     - HCLK to CLK
     - 8.68 ns, read only after the pointer has crossed two stages
   * - hold request, FIFO reset request, band clear and fatal flags
     - CLK to HCLK
     - 8.68 ns, single bits through ``jbd_sync``
   * - hold acknowledge
     - HCLK to CLK
     - 8.68 ns, single bit
   * - SPI request toggle, address and data
     - SCLK to CLK
     - 8.68 ns, the bus is held from the toggle until the next frame
   * - SPI acknowledge toggle, read data
     - CLK to SCLK
     - 8.68 ns, the read data is held until the next request
   * - RSTn, HSYNC, TOP
     - pin to CLK, HCLK
     - set_max_delay to the first synchronizer stage
   * - serializer to VDO register
     - CLK to DOTCLK_DIV
     - none, the clocks are related and timed normally

IRQ and BUSY are quasi-static and bounded by set_max_delay. TEST and SE are
static and set by case analysis in func and bist.

Throughput
==========

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - value
     - basis
   * - decision rate
     - one every 2 cycles
     - decoder loop
   * - 16 x 16 cell with four lanes
     - 32 cycles
     - lane accesses
   * - line time (5,120 pixels x 4 cycles)
     - 20,480 cycles
     - DOTCLK
   * - half-band time (12 lines)
     - 245,760 cycles (2.13 ms)
     - DOTCLK
   * - half-band open (clear of 240 words a bank)
     - 240 cycles
     - design
   * - region fill in one half-band
     - at most 240 cycles
     - design
   * - pattern dictionary of 256 patterns of 16 x 16
     - 131,072 cycles
     - decision rate

A 16 x 16 cell costs each lane at most four rows of two words, each read and
written, which is 16 accesses. The 32-cycle budget leaves half of each port for
the drain's reads (one word every 256 cycles), read-to-write turnarounds and
row queue refills.

The half-band time is the shortest time in which the drain prints a half-band
(HSYNC at its minimum period, margin 0). The engine's real line period at
50 ppm is longer, so the figures below are conservative.

Lead time
---------

A region that starts in half-band hb must be decoded and composed there before
the drain reaches line 12 x hb. Its decode starts only when the render unit
has finished everything before it in the stream. So it must be in the FIFO,
with everything ahead of it done, at least

.. code-block:: text

   T_lead = 2 x HGW x HGH x GSBPP + 32 x C + 240 + 240 cycles

before the drain reaches that line, where C is the number of its cells that
touch hb (skipped cells take no decisions). A gray image of 128 x 128 cells at
8 bits needs 262,144 cycles to decode, longer than one half-band time, so a
picture is sent as regions one half-band high: for each half-band, side-by-side
regions that together span the width, or stacked regions that meet inside the
half-band. The pattern dictionary and the first half-band's regions must be in
place before page line 0 is printed, which a top margin of 9 lines or more
covers (9 x 20,480 = 184,320 cycles, more than 131,072 + 30,000).

Densest grid
------------

For a full-width picture of W = 5,120 with a square grid of pitch p pixels and
patterns p high, a half-band has (5120 / p) x (12 / p + 1) cells to decode and
draw at 8 bits. At 2 x 8 cycles of decode and 32 of composition a cell, and
with ten side-by-side regions, it keeps up while

.. code-block:: text

   48 x (5120 / p) x (12 / p + 1) + 240 + 10 x 240 <= 245,760

which holds for p of about 4.1 pixels or more. The densest whole-pixel pitch
is therefore 5 pixels (120 cells an inch at 600 dpi). At a pitch of 16 pixels
the same picture takes about 30,000 cycles a half-band, an eighth of the drain
time. A denser grid underruns (UNDERRUN) unless the engine's
line period is longer.

BIST
====

The sequencer runs March C- (10 operations a word) with a solid background on
all eleven macros at once, one operation a cycle. The 512-word macros take
5,120 cycles. The context memory runs a full March on port A (2,560 cycles) and
then a full March on port B (2,560 cycles), within the same 5,120. The
address, operation and background are broadcast through one pipeline register
for each macro group, and each collar compares its read data one or two
cycles later and holds a sticky fail flag. BIST_EN rises one cycle before the
first operation and falls one cycle after the last, only while MEN and
BIST_MEN are low. A_CLK and A_BIST_CLK (and B_CLK and B_BIST_CLK) are on one
clock net. The kit's Liberty times the read data from A_CLK (B_CLK) alone,
so the bist mode's sign-off is right only while the two pins arrive
together. The flow hangs all of a macro's clock pins on one tap, and
``make clock-report`` fails when a macro's BIST clock pin is on another net
than its clock pin or more than 5 ps apart from it, in func and bist mode at
the slow and fast corners.

.. list-table:: BIST run length
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - cycles
     - basis
   * - SPI write takes effect
     - at most 8
     - specification
   * - hold round trip (3 HCLK to HCLK, 1 HCLK edge, 3 cycles back)
     - about 13
     - design
   * - idle recheck and BIST_EN setup
     - 3
     - design
   * - March operations
     - 5,120
     - 10 x 512
   * - broadcast register and read compare
     - 3
     - design
   * - BIST_EN fall, pass latch, IRQ register
     - 3
     - design
   * - total against 8,000
     - about 5,150
     - margin 2,850

The run's last element reads 0 everywhere, so every macro holds zeros after a
run. The band clear that follows the datapath release is then a formality, but
it runs as after any reset.

Floorplan
=========

Core size
---------

The core is square at 53% starting utilization, where utilization is (cell
area + macro area) / (core area - keep-out area).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - mm2
     - basis
   * - ten 512 x 64 macros, 784.48 x 191.34 um each
     - 1.501
     - kit LEF
   * - one 256 x 32 two-port macro, 702.83 x 136.97 um
     - 0.096
     - kit LEF
   * - macro area
     - 1.597
     - kit LEF
   * - standard cells
     - 0.62
     - estimate
   * - core area less keep-out, (1.597 + 0.62) / 0.53
     - 4.184
     - estimate
   * - keep-out, 400 x 400 um
     - 0.160
     - specification
   * - core area
     - 4.344
     - estimate
   * - core side
     - 2.084 mm
     - estimate

The die is about 2.8 mm on a side with the 180 um pad ring and its spacing. The
cell area, and so the core side, is fixed from the first synthesis and then
frozen with the RTL.

Macro placement
---------------

.. code-block:: text

    north         PAT0 (R0)          PAT1 (R0)        +----------+
   +----------------------------------------------------| keep-out |
   | host FIFO, parser, decoder, context former,        | 400x400  |
   | pattern writer, Gray accumulator                   +----------+
   | CTX (MX, pins up)                 |      render control       |
   | GRAY3 (R0)                        |   BAND3 (R0)              |
   |    gray channel B     spine:      |      lane channel 2, 3    |
   | GRAY2 (MX)            grid,       |   BAND2 (MX)              |
   | GRAY1 (R0)            pattern     |   BAND1 (R0)              |
   |    gray channel A     fetch,      |      lane channel 0, 1    |
   | GRAY0 (MX)            lanes, BIST,|   BAND0 (MX)              |
   |                       registers,  |                           |
   +-----------------------SPI---------+---------------------------+
    west: host pads                         east: video pads

Macros have their pins on one long edge (at the bottom in R0). They sit in
facing pairs, R0 above MX, so both pin rows open onto one channel that holds
their capture and write registers, hold buffers and BIST collars. The lane
bodies sit in the spine and under the keep-out, not in the channels. The
pattern pair lies along the north edge with pins down, facing the decoder.

.. list-table:: Sizes (um)
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - size
     - basis
   * - macro to core edge
     - 20
     - rule
   * - lane channel (between BAND0 and BAND1, BAND2 and BAND3)
     - 180
     - estimate
   * - gray channels and the context memory's pin side
     - 120
     - estimate
   * - gap between pairs
     - 60
     - rule
   * - west column height: 20 + 4 x 191.3 + 2 x 120 + 2 x 60 + 137.0
     - 1,282
     - kit LEF
   * - decoder band between CTX and the pattern row
     - about 590
     - 2,084 - 1,282 - 191.3 - 20
   * - east column height: 20 + 4 x 191.3 + 2 x 180 + 60
     - 1,205
     - kit LEF
   * - room above BAND3 below the keep-out
     - about 480
     - 2,084 - 400 - 1,205
   * - north row: 20 + 2 x 784.5 + 40
     - 1,629
     - left of the keep-out at 1,684
   * - spine between the columns: 2,084 - 2 x (20 + 784.5)
     - about 475
     - kit LEF

A lane channel holds, for two banks, about 410 capture, write-data, mask and
address registers, about 1,100 hold buffers and two collars, some 53,000 um2 of
cells (estimate). At the 60% local density that we allow, that needs about
113 um of the 180 um channel. The channel widths are set from the first
placement's density and congestion maps. The floorplan script places the
macros by name and query from these rules.

The keep-out (400 x 400 um at the northeast core corner) holds no rows, cells
or Metal1 to Metal5 shapes. TopMetal1 and TopMetal2 straps may cross it.

Hard placement blockages keep cells out of the 60 um gaps between two macro
backs and out of the 20 um strips between the macros and the core edge, where
no pin row faces. The east end of the gap between the band pairs stays open
for the VDO and LVALID registers and the DOTCLK_DIV buffer, which the flow
moves there beside their pads.

The macros block Metal1 to Metal4, and Metal5, the only signal layer over
them, runs horizontally. No net can cross a macro upright, so traffic between
the zones of one column (its channels, the gaps and the region above it) must
leave through the channel mouths into the spine. Two measures make the
router see and take that path (runs/r12):

- The flow reads the SRAM views without their Metal4 obstructions and puts
  the same rectangles back as Metal4 routing obstructions of the floorplan.
  The global router takes a macro's Metal4 obstructions as closing Metal5
  over the whole macro, which left no horizontal track across any SRAM.
- Every net with loads in a zone of a column that does not hold its driver
  gets a buffer for those loads in the spine beside the column (channel
  ports), after global placement and again before global routing.

Power grid
==========

The core ring is on TopMetal1 and TopMetal2 and is fed by the six VDD and six
VSS pads. TopMetal1 straps run vertically and TopMetal2 straps horizontally
over the whole core. Metal1 follow-pins feed the rows through via stacks.
Metal5 straps cross each macro's Metal4 VDD!, VDDARRAY! and VSS! pins and
connect up to TopMetal1. The I/O ring is fed by its own IOVDD and IOVSS pads.

The pad cells carry VDD and VSS as rails on TopMetal1 (and Metal3 to Metal5)
all round the pad ring, and TopMetal2 straps join those rails to the core
ring at every pad and filler (``add_pdn_ring -connect_to_pads``). On the west
and east sides the straps cross the TopMetal1 ring and drop onto their own
net's ring. On the north and south sides the ring is on TopMetal2 like the
straps, and the grid generator stops every strap one spacing short of the
outer ring, which left four VDD and four VSS pads joined to the core only
through the pad rails round the corners. ``flow/pad_straps.tcl`` joins them
on the routed database, ahead of the filler cells: a strap of the outer
ring's net is extended across that ring on TopMetal2, and a strap of the
inner ring's net gets a TopMetal1 jumper under the outer ring with TopVia2
arrays onto the strap and onto its ring. The new shapes lie between the pad
cells and the core on TopMetal1 and TopMetal2, where no signal is routed.

Full load is the worse of the workload and the BIST run. BIST draws about
6.5 mA a macro (estimate), so each macro's Metal5 straps and vias are sized for
8.4 mA.

.. list-table:: Current limits (DCCURRENTDENSITY, technology LEF)
   :header-rows: 1
   :widths: 30 30 40

   * - layer
     - limit
     - sizing at 8.4 mA a macro and net
   * - Metal5
     - 2 mA/um
     - at least 4.2 um of strap width, two straps of 5 um
   * - Via4
     - 0.4 mA a cut
     - at least 21 cuts, 42 placed
   * - TopVia1
     - 1.4 mA a cut
     - at least 6 cuts, 12 placed
   * - TopMetal1
     - 15 mA/um
     - ring and straps
   * - TopMetal2
     - 16 mA/um
     - ring and straps

The static drop must stay within 3% on each rail (36 mV at 1.2 V). The chip is
one level, so the whole budget is ours. We plan it as 10 mV for the pads and
the ring, 12 mV for the TopMetal straps, 6 mV for Metal5 and the via stacks
and 8 mV for the Metal1 rails (estimate). The drop is computed with the pads
as the only sources, at both activities, and a script of our own checks every
segment and via against its limit from the sign-off current files. The
measured figures are in runs/.

Test
====

Every flip-flop on CLK (and on HCLK and SCLK, which take CLK in test mode)
becomes a scan flip-flop in one of four chains, stitched by location, whose
lengths differ by at most ten. The flop count and chain lengths
are to be measured from the first scan insertion. No chain ends on a
synchronizer's first stage. The VDO and LVALID registers run on DOTCLK_DIV,
whose divider shifts scan data in shift mode, so they are left out of the
chains.

The shift mode is timed with SE free, so both shift and capture paths are
checked, with all domains on CLK at 40 ns and no functional crossing
exceptions. Hold races between the merged domains are then found and
repaired.

Memory BIST uses each macro's own BIST port, so the functional macro paths
carry no added logic. The pass bits are read over SPI (ports and registers
note, section BIST).
