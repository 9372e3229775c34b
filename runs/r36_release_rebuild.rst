r36: clean checkout of the release commit aa1cb31
=================================================

A fresh clone of ``aa1cb31`` (tag ``release-1.0``, the release commit) in
an empty build folder, one ``make signoff NUM_CORES=8 CPUS=0-7``, from
20:40 UTC on 2026-12-25. As in r35, the BIST activity was simulated ahead of
``make bist-load`` on CPUs 8 to 13 (``make build/own/bist_load/bist.vcd
BIST_LOAD_JOBS=6 CPUS=8-13``), and ``signoff run signoff/jbd_chip.toml
--release`` ran on the build in an output folder of its own (CPUs 8 to 14)
while the first sign-off's DRC and the own checks ran.

Against r35 (the build of ``0e27ae1``)
--------------------------------------

* The databases of synthesis, placement and the tree, and the final
  database, DEF and netlist (``6_final.odb``, ``6_final.def``,
  ``6_final.v``) are byte for byte those of r35. The global-route database
  differs in its bytes but not in its result: the repair rounds read the
  same setup and hold to the last digit (-0.6488, -0.507, +0.0858 ns). The
  sealed GDS has the same size (177,215,112 bytes) and other bytes, which
  is the GDS's own time stamp.
* Sign-off: **SIGNOFF OPEN**, 29 groups passed, open mutants and routing;
  not applicable frozen, rebuilt and levels; the record passed against
  r35's figures in runs/signoff.csv (23 of 23 items). Every one of its 129
  figures equals r35's, the RTL simulation's run time aside (15.55 s against
  15.96 s).
* ``make signoff`` ended at 22:52 UTC with exit status 0 (2 h 12 min).
  The own checks gave r35's figures: scan chains of 1,343, 1,344, 1,344
  and 1,344 flops, four-state simulation, em-check (worst Metal1 93.6%),
  top-layer check, floorplan and flow checks pass; ``make bist-load``
  passes with r35's power, drops and em-check figures at every corner.
* Views: the same sizes as r35's. The LEF, both netlists, the three
  Liberty models and the three SDC equal r35's byte for byte; the SPEF
  differ only in their ``*DATE`` line, the GDS in its time stamp.
* ``make view-check`` of ``b6b4cfb``, run by hand on this build (CPUs 8 to
  14): VIEW CHECK PASS at every corner, with tables equal to those on
  r35's build.
* ``signoff run signoff/jbd_chip.toml --release`` (CPUs 8 to 14, 22:29 to
  22:51 UTC): **SIGNOFF FAIL**, 29 groups passed; failed mutants and
  routing, which the release bars let nothing keep open; not applicable
  frozen, rebuilt and levels. Every figure equals that of the same run on
  r35, the RTL simulation's run time aside.

So the release commit rebuilds the chip of r35, and the figures of the
README, which name r35, are also those of a clean checkout of the release
commit itself.
