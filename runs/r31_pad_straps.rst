r31: where the BIST load's drop went, and the pad straps
======================================================

r30 measured a VDD drop of 40.2 mV at the typical corner and 46.9 mV at the
fast one at the BIST load, over the 36 mV (3% of 1.2 V) of the
requirements. This run finds where the drop is spent and judges the fix of
``8ccaf73`` (``flow/pad_straps.tcl``) at the same load. All figures are from
r24's final database with its sign-off extraction and the activity of r30;
the SRAM power rests on the kit's abstract per-access energy and our state
weighting, so every figure here is an estimate.

Where the drop was
------------------

The grid step was run once more at the typical corner with the solver's
network written out (``write_pg_spice``, in a copy of
``scripts/bist_load.tcl`` outside the repository), and the network was
solved again in Python (conjugate gradients, the bond-pad nodes held at
1.2 V). Its worst Metal1 node came to 39.9 mV against the solver's own
40.2 mV. The drop of each part of the network (VDD, mV, min / median /
max):

.. list-table::
   :header-rows: 1

   * - nodes
     - drop
   * - pad cells' rails (TopMetal1 to Metal3)
     - 0.0 / 4.5 / 17.5
   * - core ring, TopMetal1 (west and east)
     - 5.5 / 15.9 / 33.0
   * - core ring, TopMetal2 (north and south)
     - 0.0 / 27.3 / 34.0
   * - TopMetal1 and TopMetal2 straps over the core
     - 19.7 / 33.3 / 35.8
   * - Metal1 rails and cell pins
     - 22.1 / 34.4 / 39.9

The via stacks and rails inside the core took only about 5 mV; the rest was
spent before the core straps. Along the west side the ring sat at 5.6 to
15.5 mV, while the south ring sat at 22 to 32 mV although a VDD pad stands
on that side, and a TopMetal1 strap at x = 1321 um read 33 mV at its north
end against 0.01 mV on the pad rail 150 um away.

The cause is in the database: the grid generator's pad straps
(``add_pdn_ring -connect_to_pads``) are TopMetal2 on every side. On the
west and east they cross the TopMetal1 ring and drop onto it. On the north
and south the ring is TopMetal2 too, and every strap, of both nets, ends
2 um (one spacing) short of the outer ring (for example VDD at
x = 1059.33 to 1072.66 um, y = 280.00 to 344.38 um, against the VDD ring at
y = 346.38 to 351.38 um). So the VDD pads n0, n1, n2 and s0, and the VSS
pads of the same sides, reached the core only through the pad rails round
the corners, and the whole north and south ring was fed from its ends.

The fix
-------

``flow/pad_straps.tcl`` runs on the routed database ahead of the filler
cells (``PRE_FILLCELL_TCL``). On the north and south it extends each strap
of the outer ring's net (VDD) across that ring on TopMetal2, and gives each
strap of the inner ring's net (VSS) a TopMetal1 jumper under the outer
ring, with TopVia2 arrays onto the strap and onto the inner ring. A jumper
that would come within 1.64 um of another net's TopMetal1 shape is narrowed
in 0.5 um steps and dropped below 3 um. On r24: 25 and 32 VDD straps
extended (south, north), 35 and 34 VSS jumpers placed, 2 VSS straps without
a jumper on the north side (another net within spacing).

Results with the fix
--------------------

``scripts/bist_load.py grid`` at the three corners on r24's database with
the straps applied (2 threads each), unchanged otherwise:

.. list-table::
   :header-rows: 1

   * - corner
     - grid load
     - VDD drop, before (r30)
     - VDD drop, with the straps
     - VSS drop, before
     - VSS drop, with the straps
   * - slow
     - 130.2 mW
     - 35.75 mV
     - 19.96 mV (1.66%)
     - 28.72 mV
     - 17.21 mV (1.43%)
   * - typical
     - 165.4 mW
     - 40.21 mV
     - 22.49 mV (1.87%)
     - 32.31 mV
     - 19.39 mV (1.62%)
   * - fast
     - 211.9 mW
     - 46.93 mV
     - 25.91 mV (2.16%)
     - 37.58 mV
     - 22.25 mV (1.85%)

em-check passes at every corner. Its worst segments are Metal1 cell-pin
segments of 0.26 um, at 70.7 / 82.6% (slow), 78.2 / 90.9% (typical) and
83.3 / 97.4% (fast), VDD / VSS, the same two segments as in r30 (near
(1110.6, 1659.8) and (1136.5, 1655.6) um). The worst TopMetal1 segment is
at 42.8% and the worst TopVia2 at 41.2% (fast).

The grid step reports ``BIST LOAD PASS`` at each corner on this database
(the activity step was not run again: r30's dump of r24's netlist serves,
since the straps change no cell). These are r24's cells and routes with the straps added by hand
from the committed script; the routed builds from ``8ccaf73`` on carry the
straps through the flow.

Not judged here
---------------

* DRC and LVS of the new shapes: they come with the first routed build
  that runs the step.
* The pad cells' own internal resistance from the bond pad to the rails is
  not in the network: the solver joins all shapes of a pad pin at 1 mOhm.
* The Metal1 figure at the fast corner (97.4%) leaves little margin; it
  belongs to two cell-pin segments that em-check holds to the narrower
  shape.
