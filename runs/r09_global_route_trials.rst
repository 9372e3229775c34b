Global route trials: overflow inside the macro columns
======================================================

The first full route (commit ``c7c23b9``, the clean rebuild of r08) stopped in
global routing. FastRoute reported overflow after its first pass and was
still in its extra iterations after 20 minutes::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 24/30

The run was stopped there. To find the cause without waiting for each full
stage, we routed the same tree databases in separate sessions with three
congestion iterations and ``-allow_congestion`` on 8 threads (about four
minutes each), and binned the congestion report's gcells by place.

.. list-table::
   :header-rows: 1

   * - trial
     - total overflow
     - func slow WNS / TNS after the tree
   * - layer adjustments 0.65, 0.5, 0.15, 0.15 (Metal2 to Metal5)
     - 31,342
     - -0.10 / -0.37 ns
   * - flat 0.3 on Metal2 to Metal5
     - 25,693
     - same database
   * - flat 0.3, cells kept out of the gaps between macro backs and beside the core edge
     - 20,537
     - -0.12 / -1.44 ns
   * - as above, columns moved 40 um in from the east and west core edges
     - 16,976
     - -1.01 / -184.75 ns
   * - CUGR (``global_route -use_cugr``) on the third database
     - 22,314 nets with overflow
     - same database

About three quarters of the overflow lies in gcells of zero capacity inside
macros, on vertical edges. The SRAMs block Metal1 to Metal4, and Metal5, the
only signal layer over them, runs horizontally, so no net can cross a macro
upright. Every macro with logic both above and below it overflows (GRAY1,
GRAY2, GRAY3, CTX, BAND1, BAND2, BAND3), while GRAY0, BAND0 and the pattern
pair, which have logic on one side only, stay clean. The worst nets are
broadcasts into several channels of one column (the BIST group address, band
write data, the gray enables) and repair's fanout trees across them, for
example a buffer tree from above BAND3 down into both lane channels. The
router takes the straight path across the macro and does not move it to the
spine or to the core edge strips, which stay free of overflow even when
widened to 60 um.

Keeping cells out of the dead gaps is sound and stays (``flow/floorplan.tcl``,
DEAD CHANNELS, commit ``529b233``, whose clean rebuild on 8 threads gave the
same tree database as the trial, sha1 ``2ebb3fa1dfe3``). The wider edge corridors gave 17% less overflow but pushed
logic into a narrower spine and cost 0.9 ns, so they were dropped. The flat
0.3 adjustment replaces the per-layer one.

A longer trial on the gaps-blocked tree database (``scripts/grt_trial.tcl``
with 30 congestion iterations, 8 threads) ran its 30 extra iterations three
times over in 65 minutes without finishing, and was stopped. More router
iterations do not clear it.

The cause is the floorplan, not the router settings: with the columns of
stacked macros, traffic between channels of one column must run upright,
which the macros forbid. The next floorplan turns the gray and band macros
so that their channels run upright and traffic between channels crosses the
macros on Metal5, or splits each column into pairs side by side. That is the
next run. Detailed routing, the GDS and the full sign-off were not reached.
