Seal ring and fill for the sign-off GDS
=======================================

The sign-off GDS is the flow's ``6_final.gds`` with a seal ring and density
fill added by ``scripts/finish_gds.py`` (``make sealed-gds``, written as
``6_final_sealed.gds`` beside its input). Every added shape goes into the top
cell ``jbd_chip`` as a plain polygon. No cell is added, and no Activ or
GatPoly lands on a cell. The database is not changed.

No routed GDS existed yet, so the stage was developed and measured on GDS
files streamed from this branch's own databases (``openroad write_def``, then
the flow's ``def2stream.py`` with its ``klayout.lyt`` and the SRAM, I/O and
bond pad GDS):

- ``2_floorplan.odb``: pads, SRAMs and power grid.
- ``3_place.odb``: the placed cells as well, rows about half empty.
- ``3_place.odb`` after ``filler_placement`` with the flow's FILL_CELLS
  (156,913 filler cells), so that the rows are full as they will be after
  routing. Only the signal wiring is missing.

The figures below must be taken again on ``6_final.gds``.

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
     - squares of 4.0, 2.0 and 1.2, on Metal1 also 2.0 between the row rails
     - 0.6 on Metal1, 1.0 above
   * - TopMetal1, TopMetal2
     - 5 x 10, then 5 x 5
     - 3.05
   * - Activ and GatPoly
     - 3.4 Activ under 3.8 GatPoly, then 1.2 under 1.6
     - 1.2 from every cell outline, 12 from bond pads

A pass fills the polygons that the previous one left whole as well as the
leftovers of those it filled. Between the Metal1 rails of a row a band of
2.14 um stays free over filler cells, which only a grid aligned to the rows
fills (one 2 um square a row, found from the follow-pins in the top cell).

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

``run_drc.py --density_only``, global figures. "Before" is the placed file
as streamed, "placed" and "filler cells" the two placed files after the
stage at commit ``b61c58e`` (the placed file at ``c2b881e``, whose Metal1
fill lacked the row grid):

.. list-table::
   :header-rows: 1

   * - layer
     - rule (global)
     - before
     - placed
     - filler cells
   * - Activ
     - 35 to 55%
     - 25.08%
     - 40.42%
     - 38.11%
   * - GatPoly
     - 15% min
     - 5.74%
     - 24.38%
     - 21.73%
   * - Metal1
     - 35 to 60%
     - 27.70%
     - 38.35%
     - 43.26%
   * - Metal2
     - 35 to 60%
     - 12.96%
     - 41.62%
     - 41.63%
   * - Metal3
     - 35 to 60%
     - 28.79%
     - 51.29%
     - 51.30%
   * - Metal4
     - 35 to 60%
     - 29.96%
     - 52.45%
     - 52.46%
   * - Metal5
     - 35 to 60%
     - 27.10%
     - 53.17%
     - 53.17%
   * - TopMetal1
     - 25 to 70%
     - 24.19%
     - 46.03%
     - 46.03%
   * - TopMetal2
     - 25 to 70%
     - 20.38%
     - 42.49%
     - 42.49%

Before the stage the run reported AFil.g, AFil.g2, GFil.g, M1.j to M5.j,
M1Fil.h to M5Fil.h, TM1.c and TM2.c. Both finished files gave no marker, the
800 um window rules (AFil.g2/g3, MnFil.h/k) and Slt.i included. The first
version of the stage, with the GatPoly bar beside the Activ square, missed
GFil.g (9.94%) and M1Fil.h in three windows over the SRAM columns (23.1 to
24.4%) on the placed file. Overlapping the two front-end layers and spacing
Metal1 fill 0.6 um from wiring, both in one change, cleared them. The row
grid then raised Metal1 on the filler-cell file from 38.35% to 43.26%.

DRC of the added shapes
-----------------------

``run_drc.py`` with the tables ``sealring``, ``activfiller``,
``gatpolyfiller``, ``metalnfiller``, ``topmetal1filler`` and
``topmetal2filler`` (Seal.b, Seal.k, Seal.l, Seal.m, Seal.n, AFil.c, AFil.c1,
AFil.d, AFil.e, AFil.j, GFil.d, GFil.e, GFil.i, M1Fil.c to M5Fil.c,
M1Fil.a2 to M5Fil.a2, TM1Fil.a1, TM1Fil.c, TM2Fil.a1, TM2Fil.c) reported no
marker on the finished placed file (``c2b881e``, 796 s on two processes)
nor on the finished filler-cell file (``b61c58e``, 1,381 s on one).

The rules of the extra deck (``sg13g2_maximal.drc``, run unchanged by
KLayout) were run on two clips of the finished files, since the full chip
takes over an hour: the southwest corner (0 to 800 um, placed file, with the
seal ring corner, bond pads, pads, core ring and an SRAM) and a core window
(900 to 1100 um, filler-cell file). Seal.a to Seal.f, Pad.d, Pad.dR and the
filler rules AFil.a, AFil.a1, AFil.b, AFil.i, GFil.a to GFil.c, GFil.f,
GFil.j, MnFil.a1, MnFil.b, MnFil.d, TMnFil.a, TMnFil.b and TMnFil.d gave no
marker except on fill shapes cut by the clip's edge (AFil.a1, GFil.j,
MnFil.a1 and TMnFil.a, each with a coordinate of 800, 900 or 1100 um). The
other markers lie in kit cells cut by the clip, or are Pad.d1R and Pad.kR
between the kit's bond pad and its I/O cell, which the added shapes do not
reach (Activ fill keeps 12 um from bond pads). The full-chip main and extra
decks were not run.

Run time
--------

``finish_gds.py`` took 110 s on one core for the filler-cell file (1.26
million fill shapes, 98 s of it for the fill and the flattening), 76 s for
the placed file at ``c2b881e`` and 41 s for the floorplan file. A density run
took 277 to 529 s on one or two threads, and the extra deck 670 s on the corner clip and 150 s on the core
clip.

Open
----

- The stage has not yet run on a routed ``6_final.gds``. Signal wiring will
  take Metal2 to Metal5 area from the fill, and the stage must stay within
  60% global there (Metal5 is at 53% without wiring).
- Magic's LVS of the sealed file (the seal ring's substrate ties, the fill)
  belongs to the sign-off run and was not done here.
