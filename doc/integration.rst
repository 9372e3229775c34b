=================
Integration notes
=================

The JBD chip is delivered as a full chip: the pad ring, seal ring and fill
are part of the layout. These notes are for the package, board and test
engineers. Pin functions and timing are in JBD halftone decoder: ports and
registers, and the pad order is in the plan (section Pins and pads).

Pads and supplies
=================

.. list-table::
   :header-rows: 1

   * - supply
     - pads
     - nominal
     - feeds
   * - VDD, VSS
     - 6 each
     - 1.2 V
     - core ring, standard cells and SRAM macros
   * - IOVDD, IOVSS
     - 5 each
     - 3.3 V
     - pad ring drivers and receivers

Every VDD and VSS pad must be bonded, because the static drop budget assumes
all six of each as sources. The north side carries half of the core supply
pads, next to the CLK pad. The signal levels at the pins are those of the kit's
3.3 V pads.

Clocks at the pins
==================

* CLK: 115.2 MHz, north side. It must run whenever RSTn is released.
* HCLK: 50 MHz from the formatter, asynchronous to CLK. It must run for a soft
  reset or a BIST start to complete, because both wait for the host hold.
* SCLK: at most 20 MHz, only while CSn is low.
* DOTCLK: an output at CLK / 4, edge-aligned with VDO and LVALID. The engine
  samples on its falling edge.

HSYNC, TOP and RSTn are asynchronous and may be driven from any clock.

Board load
==========

Every output is timed into 10 pF. A heavier trace or a second load on DOTCLK,
VDO or LVALID moves their pin window and needs a new timing run. MISO is high
impedance while CSn is high and TEST is 0, so it can share the SPI bus.

Keep-out
========

The 400 x 400 um area at the northeast corner of the core is kept free of
cells and of Metal1 to Metal5 for the process monitor of the previous part.
Only the TopMetal1 and TopMetal2 supply straps cross it, so the monitor's own
wiring must stay on Metal1 to Metal5 inside the area.

Reset and power-up
==================

#. Ramp IOVDD and VDD with RSTn held low, TEST and SE at 0 and CSn high.
#. Start CLK and HCLK. Hold RSTn low for at least the specified minimum after
   both run.
#. Release RSTn. The chip clears its band memories, with BUSY high and HREADY
   low, and is ready when BUSY falls.
#. Keep CSn high for the specified time after RSTn rises before the first SPI
   frame. Read ID (0x4A) and CONFIG to confirm the part.
#. Set the margins and IRQ_ENABLE, then send the first page.

Test pins and modes
===================

.. list-table::
   :header-rows: 1

   * - mode
     - TEST
     - SE
     - use
   * - functional
     - 0
     - 0
     - normal operation, BIST through the SPI registers
   * - scan shift
     - 1
     - 1
     - CLK at 25 MHz or less, chains in on HDATA[3:0], out on HREADY, MISO, IRQ, BUSY
   * - scan capture
     - 1
     - 0
     - one or more CLK pulses between shifts

On the board TEST and SE must be tied low. In test mode every internal clock is
CLK and the asynchronous resets follow RSTn. The chain lengths are recorded
in runs/.

Hand-off views
==============

``make`` builds these from the repository, for the top level ``jbd_chip``:

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - full chip with pad ring, seal ring and fill
   * - LEF
     - abstract of the chip
   * - Liberty
     - timing model at the slow, typical and fast corners
   * - netlist
     - final Verilog netlist with scan
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - constraints for the func, bist and shift modes

The sign-off state of each view is recorded in runs/.
