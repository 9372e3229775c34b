Seal ring and fill for the sign-off GDS
=======================================

The sign-off GDS is the flow's ``6_final.gds`` with a seal ring and density
fill added by ``scripts/finish_gds.py`` (``make sealed-gds``, written as
``6_final_sealed.gds`` beside its input). Every added shape goes into the top
cell ``jbd_chip`` as a plain polygon. No cell is added, and no Activ or
GatPoly lands on a cell. The database is not changed.

No routed GDS existed yet, so the stage was developed and measured on GDS
files streamed from this branch's own ``2_floorplan.odb`` and ``3_place.odb``
(``openroad write_def``, then the flow's ``def2stream.py`` with its
``klayout.lyt`` and the SRAM, I/O and bond pad GDS). The placed file has the
pads, SRAMs, power grid and placed cells, but no filler cells and no signal
routing, so its rows are half empty and take fill that a routed design will
not. The figures below are for that file and must be taken again on
``6_final.gds``.

Seal ring
---------

The ring comes from the kit's ``sealring.py`` at the die size (2812.32 um
square, the streamed DIEAREA). The script builds it in a file of its own, and
``finish_gds.py`` copies its shapes flat into the top cell without the
PCell's two text labels. With the kit's default edge box of 25 um the ring
sits in the 70 um seal ring offset that ``flow/pad_ring.tcl`` leaves outside
the bond pads:

.. list-table::
   :header-rows: 1

   * - shape
     - from the die edge
   * - EdgeSeal.boundary (39/4)
     - 0 um, the die outline
   * - Passiv ring
     - 25.0 to 29.2 um
   * - EdgeSeal, Activ, pSD, Metal1 to TopMetal2 ring
     - 32.2 to 36.4 um
   * - bond pads (dfpad)
     - 70 um

The ring is 33.6 um from the nearest bond pad, against 7.5 um for Pad.d and
the 25 um that Pad.dR recommends for wire bonding. It touches no instance.

Fill
----

The kit's ``filler.py`` was not run. It places fill as cell instances, which
the sign-off GDS must not gain, and its Activ step works on the whole die at
once. The own fill is computed on the whole die with
KLayout regions and ``fill_region``, largest unit first, and the leftover
area of each pass is filled by the next:

.. list-table::
   :header-rows: 1

   * - layers
     - units (um)
     - space to design shapes
   * - Metal1 to Metal5
     - squares of 4.0, 2.0 and 1.2
     - 0.6 on Metal1, 1.0 above
   * - TopMetal1, TopMetal2
     - 5 x 10, then 5 x 5
     - 3.05
   * - Activ and GatPoly
     - 3.4 Activ under 3.8 GatPoly, then 1.2 under 1.6
     - 1.2 from every cell outline, 12 from bond pads

Cells taller than one row (pads, I/O fillers, corners, bond pads and SRAMs)
are kept out whole, with 2 um around them, on each layer they draw. Bond pads
are kept out on every layer. The fill stays 45 um inside the die edge and
5 um from every seal ring shape, and the 400 um northeast core keep-out
(2049.44 to 2449.44 um in x and y) gets none at all. GatPoly over Activ is
needed because the filler cells leave little free area for the front end.
Both layers then reach their minimum from the same area, which separate
patterns did not (GatPoly 9.9% with a 1.4 um bar beside a 4 um Activ square).

Density
-------

``run_drc.py --density_only`` on the placed file, before and after the stage:

.. list-table::
   :header-rows: 1

   * - layer
     - rule (global)
     - before
     - after
   * - Activ
     - 35 to 55%
     - 25.08%
     - 40.42%
   * - GatPoly
     - 15% min
     - 5.74%
     - 24.38%
   * - Metal1
     - 35 to 60%
     - 27.70%
     - 38.35%
   * - Metal2
     - 35 to 60%
     - 12.96%
     - 41.62%
   * - Metal3
     - 35 to 60%
     - 28.79%
     - 51.29%
   * - Metal4
     - 35 to 60%
     - 29.96%
     - 52.45%
   * - Metal5
     - 35 to 60%
     - 27.10%
     - 53.17%
   * - TopMetal1
     - 25 to 70%
     - 24.19%
     - 46.03%
   * - TopMetal2
     - 25 to 70%
     - 20.38%
     - 42.49%

Before the stage the run reported AFil.g, AFil.g2, GFil.g, M1.j to M5.j,
M1Fil.h to M5Fil.h, TM1.c and TM2.c. After it the run reported no marker, the
800 um window rules included. The first version of the stage, with separate
Activ and GatPoly shapes, missed GFil.g (9.94%) and M1Fil.h in three windows
over the SRAM columns (23.1 to 24.4%). Overlapping the two front-end layers
and spacing Metal1 fill 0.6 um from wiring, both in one change, cleared them.

DRC of the added shapes
-----------------------

On the finished placed file, ``run_drc.py`` with the tables ``sealring``,
``activfiller``, ``gatpolyfiller``, ``metalnfiller``, ``topmetal1filler`` and
``topmetal2filler`` reported no marker (Seal.b, Seal.k, Seal.l, Seal.m,
Seal.n, AFil.c, AFil.c1, AFil.d, AFil.e, AFil.j, GFil.d, GFil.e, GFil.i,
M1Fil.c to M5Fil.c, M1Fil.a2 to M5Fil.a2, TM1Fil.a1, TM1Fil.c, TM2Fil.a1,
TM2Fil.c). The full-chip main and extra decks were not run.

Run time
--------

``finish_gds.py`` took 76 s on one core for the placed file (1.1 million
fill shapes, 61 s of it for the fill), and 41 s for the floorplan file. The
density run took 277 s on two threads, the six tables 796 s.

Open
----

- The stage has not yet run on a routed ``6_final.gds``. Filler cells and
  signal wiring will cut the free front-end area, so Activ and GatPoly
  density are the figures to watch there.
- Magic's LVS of the sealed file (the seal ring's substrate ties, the fill)
  belongs to the sign-off run and was not done here.
