r53: main's flow repeats (fbabc22)
==================================

``fbabc22`` puts each capture delay group's registers on their new net in
name order, and the macro lead step's capture pins in name order, where
both had followed the handles' strings, which hold memory addresses
(runs/r52_release_rebuild.rst). These runs show whether a build now
repeats. Each is a fresh clone of ``fbabc22`` with an empty build folder,
from 2026-12-27.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - what it showed
   * - d1a, d1b
     - ``make grt NUM_CORES=3``, side by side on CPUs 8 to 10 and 11 to
       13, from 14:19 UTC
     - The databases of synthesis to the tree stage (``1_synth`` to
       ``4_1_cts``) are byte for byte equal. At global route the DEF, the
       route guides, the SDC and the log are equal (5,093,114 um of wire),
       and the database differs in 16 bytes of an internal index, as r36's
       did against r35's (runs/r36_release_rebuild.rst).
   * - r53
     - ``make signoff NUM_CORES=7 CPUS=7-13 BIST_LOAD_CPUS=0-5``, from
       14:48 UTC
     - Main's build (below). Its databases to the tree stage have the SHA-1
       of d1a's, and its global route log d1a's figures, at 7 threads
       against 3.
   * - r54
     - ``make final NUM_CORES=7 CPUS=0-6``, from 15:14 UTC
     - r53's databases to the tree stage, r53's global route log, and the
       same 44 lines of router iterations (markers and wire length) and
       repair edits through the main detailed route and the first repair
       round's route. Stopped at 16:38 (by its process group) to give its
       CPUs to r55.
   * - r55
     - ``make signoff NUM_CORES=8 CPUS=0-6,14 BIST_LOAD_CPUS=7-12``, from
       16:38 UTC
     - At 8 threads, the flow's default: global route, the repair's first
       reading (setup -0.574 ns, 228 hold misses) and the router's
       iterations equal r53's (58 lines), and so do the repair's 46 lines of
       edits, through the main detailed route and into the first repair
       round. Stopped at 18:10 (by its process group) to give its CPUs to
       CI.

Main's build, r53
-----------------

The post-route repair took two rounds (limit 4). Its first reading was
setup -0.574 ns with 228 hold misses; round 1 ended at setup -0.143 ns with
one hold miss and 34 router markers (the first twenty in the router's
report, read during the round, lay within 1,636 to 1,642 um by 1,197 to
1,205 um, by band0's port), and went on; round 2 was clean (setup
+0.142 ns on the repair's extraction, 0 markers). It added one clock
buffer, for a lane leaf net at 0.21 ns. The port skew stage found no
register later than 3.397 ns (mean 2.297 ns) and the hold stage no
endpoint under its margin.

Sign-off: **SIGNOFF FAIL**, 28 groups passed; failed drc; open mutants and
routing; the record passed against r51's figures (23 of 23). The one DRC
marker::

    fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1177.44, 1323.67) in jbd_chip

The marker is an edge pair between two corners 0.205 um apart in x and
0.045 um in y (0.2099 um), inside the Metal2 of ``net6863``, where the
router left short jogs and a patch (``RECT ( -100 -425 100 0 )``) between
its vias at (1,177.44, 1,322.18) and (1,177.44, 1,323.84) um. The router's
own check reported no marker. Every other group passed:

.. list-table:: r53 against r51 (slow / typical / fast where three)
   :header-rows: 1

   * - figure
     - r51
     - r53
   * - setup, func and bist (ns)
     - +0.052 / +0.891 / +1.179
     - +0.164 / +0.856 / +1.161
   * - setup, shift (ns)
     - +6.480 / +7.089 / +7.384
     - +6.731 / +7.231 / +7.472
   * - hold (ns)
     - +0.196 / +0.121 / +0.014
     - +0.216 / +0.124 / +0.022
   * - port skew, clock skew (ns)
     - 1.122, 1.466
     - 1.001, 1.328
   * - clock slew (ps)
     - 90.1
     - 94.4
   * - power, clock network (mW)
     - 46.17, 20.65
     - 46.16, 20.65
   * - IR drop at the workload
     - 0.41% (4.88 mV)
     - 0.41% (4.87 mV)
   * - DRC
     - 0
     - 1 (M2.b)
   * - placed cells, cell area (um2)
     - 49,682, 787,459
     - 49,706, 788,945
   * - wire length (um)
     - 4,155,847
     - 4,160,231

``make signoff`` ended at 18:19 UTC with exit status 2, since sign-off
failed; every other step passed: scan chains of 1,351, 1,352, 1,352 and
1,352 flops, each flushed through; four-state simulation; em-check (worst
Metal1 32.5%); ``make bist-load`` at every corner; the clock report with
the BIST clock pin check, and ``make clock-pins-bad``; the views and
``make view-check`` at every corner. CLK at the registers, func mode, slow
corner: 1.954 to 3.348 ns, skew 1.394 ns; every macro's lead at least
release 1.0's (0.820 ns at ctx A to 1.202 ns at ctx B).

Outcome
-------

Main's flow now repeats at a fixed thread count, and at 7 and 8 threads
alike as far as compared, so the M2.b marker comes back in every build of
``fbabc22``. Main's ``make signoff`` therefore fails DRC until a scripted
stage on the routed database clears it, for example by routing again the
nets that the sign-off DRC marks. Release 1.0.1 (``b24131e``, r51) is not
affected.
