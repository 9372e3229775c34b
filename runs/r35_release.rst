r35: clean checkout of 0e27ae1, the build of release 1.0
=========================================================

A fresh clone of ``0e27ae1`` in an empty build folder (a link to a new
folder under /var/cache), one ``make signoff NUM_CORES=8 CPUS=0-7``,
17:53 to 20:03 UTC on 2026-12-25. No file of the clone changed during the
run. While sign-off ran, the BIST activity was simulated ahead of
``make bist-load`` on CPUs 8 to 13 (``make build/own/bist_load/bist.vcd
BIST_LOAD_JOBS=6 CPUS=8-13``, the same target that ``make signoff`` would
have run).

The release commit adds to ``0e27ae1`` only this record, the run table,
the figures of runs/signoff.csv (written by ``signoff run --record`` on
this build), the README, the notes in doc/ (not doc/pads.csv) and the
layout picture. No stage of the flow reads any of them, and sign-off
reads only runs/signoff.csv, in its record check.

Flow
----

* Every stage up to the tree gave the same database as r32, the clean
  checkout of ``e365147`` (``4_cts.odb`` byte for byte), and global
  routing the same 5,358,088 um with no overflow.
* Repair rounds inside the route stage (the repair's own extraction), as
  the trial t34 predicted:

  .. list-table::
     :header-rows: 1

     * - round
       - setup
       - edits
       - nets routed again
       - verdict
     * - 1
       - -0.649 ns
       - 8 clock gate buffers back beside their gates (29 to 804 um), 2
         clock buffers twinned, 4 clock pins over 0.18 ns
       - 768
       - continue
     * - 2
       - -0.507 ns
       - gray2's clock gate buffer back by 34 um
       - 76
       - continue
     * - 3
       - +0.086 ns
       - gray2's clock gate buffer back by 34 um
       - 16
       - clean

  No overflow and no detoured net in any round. The hold figure of the
  repair's extraction (-2.85 ns) is that of the video registers under the
  merged constraints, which sign-off times in its own modes.

Sign-off of 0e27ae1 on it
-------------------------

**SIGNOFF OPEN**: 29 groups passed; open mutants and routing (their
pending rows); not applicable: frozen, rebuilt, levels. The record check
passed against r33's figures (23 of 23 items), before this build's
figures replaced them.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, slow / typical / fast
     - func and bist +0.0097 / +0.620 / +0.969 ns (LVALID's output budget;
       VDO +0.086 ns; between registers +0.086 ns at the slow corner,
       plane_bit2 to the row-2 context queue); shift +7.192 / +7.754 /
       +8.089 ns
   * - hold, slow / typical / fast
     - +0.170 / +0.067 / +0.015 ns; the worst is the scan data pin of
       gray2's BIST collar capture register, fed by the gray word register
   * - clock slew
     - 138.2 ps at the typical corner (limit 150)
   * - port skew, clock skew
     - port skew 0.948 ns (limit 1.2); clock skew 1.508 ns
   * - electrical
     - 28 of 28 items; only the 7 output pads' PAD pins at the 10 pF board
       load, timed from their delay tables
   * - DRC
     - 0 markers (3 of 3 items), with seal ring and fill
   * - LVS
     - 25 of 25 items
   * - antenna, gate-level simulation, equivalence, crossings, grid,
       placement, macros, exceptions, constraints
     - pass
   * - IR drop, workload
     - VDD 0.83% (10.0 mV), VSS 0.78% (9.4 mV)
   * - power, workload
     - 61.85 mW, 36.51 mW of it in the clock network (typical corner);
       pads 3.87 mW, macros 1.25 mW, leakage 0.02 mW
   * - routing
     - rules, opens and shorts pass; 4,423,253 um of wire, none on
       TopMetal1 or TopMetal2; top_layer fails as before (the 'tool:'
       row, 26 ports at their pad centres, signoff 1.6d)
   * - mutants
     - 23 of 30 (76.7%, limit 85%); control 19 of 20
   * - cells, area
     - 50,172 placed cells, 832,394 um2 of cell area (55.8% of the core),
       385,915 vias

Own checks in the same ``make signoff``
----------------------------------------

* Scan shift (``make scan-sim``) on the final netlist: chains of 1,343,
  1,344, 1,344 and 1,344 flops, each flushed through; pass.
* Four-state simulation (``make xprop-sim``): pass; HREADY rose 4,272 ns
  after RSTn.
* em-check at the workload: pass; worst Metal1 at 93.6% (VDD, a 0.26 um
  cell-pin piece).
* Top-layer check: 49,799 nets, none routed above Metal5; pass.
* BIST load (``make bist-load``, estimates: abstract SRAM views): pass at
  every corner.

  .. list-table::
     :header-rows: 1

     * - corner
       - power
       - VDD drop
       - VSS drop
       - worst em-check segment
     * - slow
       - 133.18 mW
       - 19.52 mV
       - 17.51 mV
       - Metal1 81.2%
     * - typical
       - 168.99 mW
       - 21.99 mV
       - 19.77 mV
       - Metal1 89.6%
     * - fast
       - 216.27 mW
       - 25.36 mV
       - 22.78 mV
       - Metal1 95.7%

  The limit is 36 mV (3% of 1.2 V).
* Floorplan and flow checks: pass. Clock report: CLK registers in func
  at the slow corner from 2.258 to 3.647 ns (skew 1.389 ns), at the fast
  corner 0.925 to 1.742 ns.
* Views (``make views``), in bytes: jbd_chip.gds 177,215,112; jbd_chip.lef
  24,137; jbd_chip.v 6,484,750; jbd_chip_power.v 7,981,303; Liberty
  15,882 / 15,879 / 15,882 (slow / typical / fast); SPEF 59,705,076 /
  59,705,073 / 59,705,076; SDC 9,281 (func), 10,055 (bist), 8,076 (shift).

The ``make signoff`` exit status was 0.

Further sign-off runs on the same build
---------------------------------------

Both on the database and GDS of this build, in output folders of their
own, while the own checks ran.

* ``signoff run signoff/jbd_chip.toml --record -j 5`` (CPUs 3 to 7, 19:49
  to 20:39 UTC): **SIGNOFF OPEN**, 28 groups passed; open mutants and
  routing; the record not applicable, since it wrote its 21 figures to
  runs/signoff.csv (committed with the release). Its figures equal those
  of the first sign-off, the RTL simulation's run time aside.
* ``signoff run signoff/jbd_chip.toml --release`` (CPUs 8 to 14, 19:48 to
  20:07 UTC): **SIGNOFF FAIL**, 29 groups passed; failed mutants and
  routing, which the release bars do not let stay open (the same two
  items as above; every figure equal, the RTL simulation's run time aside); not applicable: frozen, rebuilt,
  levels. Its DRC noted that "the kit's extra rules were not run: this is
  a release of over 10,000 cells", and took 1,029 s against 2,219 s in the
  first sign-off.

Timing views against the flat chip
----------------------------------

After the release, ``make view-check`` (added with scripts/compare_timing_view.tcl
and .py) was run by hand on this build's views, database and extraction
(3 threads, CPUs 12 to 14, 45 s). At every corner the Liberty model repeats
the flat chip's nominal slack (derates at 1) at 23 of the 25 compared pin
checks exactly and at the hold of HREADY and MISO within 21 ps; VIEW CHECK
PASS at all three. The models carry no on-chip variation: sign-off's slack
at the pins is lower by up to 0.348 / 0.213 / 0.144 ns (slow / typical /
fast, MISO's setup). CSn's setup is not compared (its worst flat path is
the crossing to the CLK domain's synchronizer under set_max_delay
-ignore_clock_latency). The slow corner's slack files are the CI's cases in
tests/cases/view_check/.
