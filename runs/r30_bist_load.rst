r30: the power grid at the BIST load
====================================

The plan takes full load as the worse of the workload and the BIST run, and
the requirements allow no core grid segment over its DC electromigration
limit at full load. Sign-off's power and ir checks and our em-check had only
judged the workload. This run judges r24's final database (recorded at
``4a7d732``) at the BIST load with the new ``make bist-load``
(``flow/bist_load.mk``), which is the cover of BU4 in the design review.
It ran on two threads with ``RESULTS`` set to r24's results, ``SIGNOFF_OUT``
to r24's full sign-off output and the three corners of sign-off.

How the load is made
--------------------

* **Activity.** The bench's bist test runs on r24's ``6_final.v`` in
  Verilator, with copies of the kit's cell, pad and SRAM models in the work
  folder (``scripts/bist_load.py``). ``scripts/bist_window.sv`` is bound into
  the bench and dumps the netlist from the rise to the fall of the macros'
  BIST enable, that is the whole first March run and nothing else. The
  window held 5,122 CLK cycles at 8.680 ns, from 24.9 us to 69.4 us of the
  run. The rest of the bist run (band clear, pages, refused and cut runs)
  is not BIST load, so the simulation ends at the window's close.
* **Power.** OpenROAD reads the dump onto ``6_final.odb`` with sign-off's
  extraction of each corner and the bist constraints. The dump annotates
  165,622 of 168,483 pins (98.3%). The SRAM clock pins draw by the state of
  MEN, WEN and REN at each edge, and the power analysis takes those pins as
  independent, which counts a March (half reads, half writes) as a quarter
  in each state. Each BIST port therefore counts its own states in the
  window, and each macro's power is taken at those states (2,560 reads,
  2,560 writes and 2 idle edges on every 512 x 64 port).
* **Grid.** The grid is solved with the kit's sheet and via resistances,
  with the six VDD and six VSS bond pads as the only sources and without
  the pads' own current, as sign-off's ir check does. The solver supply is the corner's own (1.08, 1.20 or
  1.32 V), and the drop is judged against 3% of 1.2 V (36 mV), from
  ``ir_drop_pct`` in the limits file. ``scripts/em_check.py`` then judges
  the currents, unchanged.

The workload figures are those of r24's full sign-off
(runs/r22_eco_rounds.rst: typical corner, the bench's workload run), with
our em-check run again on its current files.

A full gate-level bist run takes about 5 minutes at 4.5 us a second, so no
shorter stand-in was needed, and the window itself runs in 20 s. The cost is
the build: with the whole netlist traced it took 36 and 59 minutes on two
threads in our two builds. ``make bist-load`` keeps the dump and reruns only
the grid step while the netlist and bench are unchanged. Each corner's grid
step takes about 5 minutes.

Results
-------

All figures are from r24's database. Every SRAM figure rests on the kit's
SRAM Liberty, whose power is an abstract per-access energy, and on our state
weighting, so the macro and total figures are estimates.

.. list-table::
   :header-rows: 1

   * - load, corner
     - total power
     - SRAMs
     - grid load
     - VDD drop
     - VSS drop
   * - workload, typical (sign-off)
     - 61.8 mW
     - 1.2 mW
     - 57.9 mW
     - 14.37 mV (1.20%)
     - 12.6 mV (1.05%)
   * - BIST, slow
     - 133.2 mW
     - 81.5 mW
     - 130.2 mW
     - 35.75 mV (2.98%)
     - 28.72 mV (2.39%)
   * - BIST, typical
     - 169.0 mW
     - 99.8 mW
     - 165.4 mW
     - 40.21 mV (3.35%)
     - 32.31 mV (2.69%)
   * - BIST, fast
     - 216.3 mW
     - 132.9 mW
     - 211.9 mW
     - 46.93 mV (3.91%)
     - 37.58 mV (3.13%)

With independent pins the SRAMs read 66.4, 82.6 and 108.1 mW, so the state
weighting adds about a fifth. A 512 x 64 macro draws 7.82 mW at the slow
corner (7.2 mA), 9.59 mW at the typical one (8.0 mA) and 12.75 mW at the
fast one (9.7 mA), against the plan's estimate of 6.5 mA and its sizing of
8.4 mA.

Worst segment of each layer as a fraction of its limit, as em-check reads it
(VDD / VSS):

.. list-table::
   :header-rows: 1

   * - layer
     - workload, typical
     - BIST, slow
     - BIST, typical
     - BIST, fast
   * - Metal1
     - 92.9 / 97.3%
     - 87.1 / 93.8%
     - 96.7 / 103.5%
     - 105.2 / 112.3%
   * - Metal2
     - 9.0 / 9.1%
     - 42.0 / 41.1%
     - 47.1 / 46.0%
     - 55.8 / 54.6%
   * - Metal3
     - 58.4 / 62.4%
     - 267.8 / 281.8%
     - 299.9 / 315.8%
     - 355.4 / 373.9%
   * - Metal4
     - 51.3 / 54.8%
     - 235.1 / 247.5%
     - 263.3 / 277.5%
     - 312.0 / 328.4%
   * - Metal5
     - 58.4 / 62.4%
     - 267.8 / 281.8%
     - 299.9 / 315.8%
     - 355.4 / 373.9%
   * - TopMetal1
     - 18.0 / 26.8%
     - 68.3 / 100.9%
     - 76.8 / 113.5%
     - 90.9 / 134.2%
   * - TopMetal2
     - 24.6 / 30.9%
     - 106.5 / 133.4%
     - 119.4 / 149.6%
     - 141.6 / 177.4%
   * - Via1 to Via4
     - 11.4 / 11.5%
     - 10.5 / 10.5%
     - 11.5 / 11.5%
     - 12.5 / 12.4%
   * - TopVia1
     - 8.1 / 8.2%
     - 28.2 / 19.7%
     - 31.6 / 22.0%
     - 37.6 / 26.2%
   * - TopVia2
     - 13.2 / 7.5%
     - 55.0 / 34.7%
     - 61.6 / 38.8%
     - 73.0 / 46.1%

``make bist-load`` fails at every corner: em-check fails at all three, and
the drop fails on VDD at the typical corner and on both rails at the fast
one.

What em-check flags
-------------------

At the slow corner em-check counts 23 VDD and 33 VSS segments over their
limit, and every one lies outside the core ring, on the pad cells' supply
rails and the bond-pad connections::

    VDD    Metal3        5.3550    2.00 267.8%  line 325107 (2503.0, 505.5)-(2503.0, 546.0), 1.00 um [mA/um]
    VSS    TopMetal2    21.3367   16.00 133.4%  line 367593 (135.0, 1092.0)-(141.5, 1092.0), 3.00 um [mA/um]

The first segment runs along the east pad ring, whose rails are 18 um wide
(x = 2494 to 2512 um). One node sits on an I/O filler's piece of the rail,
1 um long, and the other on the next pad's piece. No single shape holds
both nodes, so em-check takes the narrower of the two shapes by its smaller
side, which is the filler's 1 um along the ring, while the current flows
along the ring through all 18 um. The bond-pad segment is the same case
with a 3 um connector 70 um tall. We read every segment outside the core
ring again with each shape's extent across the segment's direction (a
one-off reading, not a check of the repository). The worst is then 26% on
Metal3 to Metal5 and 31% on TopMetal2 at the slow corner, 35% at the
typical corner and 42% at the fast one.

Inside the core ring the worst segments at the slow corner are Metal1 at
87.1 / 93.8%, TopMetal2 at 25.8 / 19.7%, Metal4 at 11.7 / 14.6% and the
macros' Metal5 straps at 11.1 / 9.6% (14.9 / 12.8% at the fast corner).
The Metal1 figures come from 0.26 um cell-pin segments near
(1110.6, 1659.8) and (1136.5, 1655.6) um, held to the narrower shape as
well, and they are the same segments as at the workload. At the typical
corner two such VSS segments pass 100%, and at the fast corner three on VDD
and two on VSS.

Seen to fail
------------

* A copy of the limits file with ``ir_drop_pct = 2``, given as
  ``BIST_LOAD_LIMITS`` at the slow corner, fails both rails::

    DROP VDD 35.75 mV (2.98% of 1.20 V) at 177273 nodes, limit 24.0 mV: FAIL
    DROP VSS 28.72 mV (2.39% of 1.20 V) at 177262 nodes, limit 24.0 mV: FAIL
    GRID FAIL

  and the target ends with ``BIST LOAD FAIL`` (make exits 2).
* A parasitics folder without the corner's file gives ``BIST LOAD FAIL:
  .../slow_1p08V_125C.spef is missing`` before any tool runs.

Open
----

* em-check's rule for a segment between two shapes does not look at the
  segment's direction, so at the BIST load it fails on the pad ring. The
  rule should take each shape's extent across the segment, as it already
  does for a shape that holds both nodes.
* The VDD drop at the typical corner (40.2 mV) and at the fast corner
  (46.9 mV, VSS 37.6 mV) is over 3%. Sign-off's ir check judges the
  typical corner, where the workload reads 14.4 mV. The lowest node lies in
  the spine near (1300, 1645) um, among the clock tree's leaf buffers,
  farthest from the pads. The March runs all eleven macros at once, and the
  plan's split of the 36 mV between the pads, the straps and the rails has
  not been checked against this load. The grid or the BIST schedule has to
  change before full load meets the drop limit at every corner.
* The SRAM power is the kit's abstract Liberty energy, and the fast
  corner's SRAM view is at -55 C. Glitches are not counted, since the
  netlist simulates without delays.
* r24 still has the tri-state MISO pad. No database with the push-pull pad
  has been judged yet.
