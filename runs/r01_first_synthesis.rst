First synthesis and the core size
=================================

The first synthesis of the full RTL at four lanes (flow variant ``trial``,
``make synth``) gave 46,760 instances: 11 macros, 48 pads and 46,701 standard cells, of which
10,483 are buffers that ABC inserts and the floorplan step removes again
(``REMOVE_ABC_BUFFERS``)::

    Chip area for module '\jbd_chip': 2890540.541500
    [INFO RSZ-0026] Removed 10483 buffers.

Core size
---------

The specification sets the starting utilization to 53%, counted as
(synthesized cell area + macro area) / (core area - keep-out area). With the
synthesized standard-cell area of 611,147 um2 (buffers included, pads and
macros aside), the macro area of 1,597,291 um2 from the LEF (ten 784.48 x
191.34 um and one 702.83 x 136.97 um) and the 400 x 400 um keep-out:

    core area = (611,147 + 1,597,291) / 0.53 + 160,000 = 4,326,864 um2,
    core side = 2,080.1 um.

We round the side up to 2,086.56 um, a whole number of rows (3.78 um) and
sites (0.48 um), which gives 52.7%. The die adds on each side 140 um of seal
ring offset and bond pad, the 180 um pad cells and 42.88 um for the core ring,
so that the core starts on the row grid: 2,812.32 um square.

The synthesis at two lanes (variant ``base``) has 596,020 um2 of cells, which gives 52.3% in the same core. The floorplan check
holds the value to 53% within one point.

Findings
--------

* Synthesis removed the SE input pad, because scan_enable drives nothing
  until the chains are stitched (``missing u_pad_se`` against the pad list,
  47 of 48 pads in the netlist). A synthesis hook now keeps every pad cell
  (``flow/synth_keep_pads.tcl``); the RTL may also mark the pad
  ``(* keep *)`` like the supply pads.
* Flops without a reset get a tie cell each: 1,584 ``sg13g2_tiehi`` at the
  floorplan.

Not run: placement, timing.
