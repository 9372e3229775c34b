Post-route repair in place, and the clean-checkout build of 043fd7a (r21t, release)
===================================================================================

The post-route repair (flow/eco_route.tcl) of r19, r20 and the
clean-checkout build of ``95308fa`` did not end: each changed 4,000 to
6,000 nets, and its detailed route had hundreds of markers after a dozen
iterations. This record covers the cause, the two changes of commits
``043fd7a`` and ``a94fbc0``, the test run r21t, and the release build: a
fresh clone of ``043fd7a`` in an empty build folder, built and judged by
``make signoff`` at 8 threads.

The cause
---------

r20's repair log: the repair itself placed about 400 cells (5 clock twins,
13 far-sink clock buffers, 205 slow-driver buffers, 10 fanout buffers, 92
hold buffers) and resized 40; yet 4,213 nets lost their wires. The detailed
placer, free to move every cell, made room for the new ones by shifting
their neighbours (``Max displacement: +/- 500 sites``), and every net of a
moved cell counts as changed. After its first iteration the repair's
detailed route had 38,674 markers.

The change (043fd7a)
--------------------

Before the detailed placer runs, every placed cell whose master is the same
as at the start of the stage is set LOCKED; after it, PLACED again. Only new
and resized cells move.

r21t: the stage alone (``make eco-route``) on a copy of r17's routed
database, 7 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - r17's own repair (all cells free)
     - r21t (unchanged cells held)
   * - cells legalized
     - all
     - 301 (diamond search, 0 failures; mean 0.1 um, largest 140.9 um)
   * - nets changed
     - 3,389
     - 626
   * - repair's detailed route
     - 0 markers after 12 iterations
     - 0 markers after 8 iterations, 6 min 41 s

The antenna round that follows stopped the stage: ``[ERROR DRT-0352] Input
route guides are congested.`` A count of ``dbGuide isCongested`` in the
same session gave 0 marked guides after the repair's incremental global
route (which had warned GRT-0115, overflow) and after its detailed route,
and 549 on 23 nets after ``repair_antennas``, whose own global route of the
diode nets marks them. ``grt::set_allow_congestion 1`` before the detailed
route did not help (same error). Commit ``a94fbc0`` makes each marked
guide again with the same layers and boxes, unmarked
(``unmark_congested_guides``). On r21t the three antenna rounds then ran:
549 guides on 23 nets, 40 on 1, 38 on 1 unmarked; one clock net
(``clknet_leaf_795_clk_regs``) stayed over the ratio after the third round.

A weakness r21t showed
----------------------

r21t's repair read -0.773 ns before its repairs and -4.046 ns after them.
The path (extracted with sign-off's factors, slow corner): ``_44919_``
(o21ai_1) drives ``slow_driver_buffer_203`` 57 um away over a two-pin net
of 0.444 pF (172 nodes in the SPEF), 5.0 ns of delay at 6.8 ns of slew, into
band2's A_BM[32]. The incremental global route had overflowed (GRT-0115,
allowed by ``-allow_congestion``), and the detailed route followed a
detoured guide. The release build's repair reported no overflow and ended
at -0.670 ns. The stage has no guard against such a detour yet; it stands
in the README's open list.

The release build (clean checkout of 043fd7a)
---------------------------------------------

Started from an empty build folder at 8 threads (``make signoff
NUM_CORES=8 CPUS=0-7``); the route stage read ``043fd7a``'s
flow/eco_route.tcl, so the unmarking of ``a94fbc0`` played no part (its
antenna round had no DRT-0352).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - tree repair, last line
     - -0.324 ns, TNS -6.9, 33 endpoints (the same as the clean-checkout
       build of 95308fa: the stages before global routing did not change)
   * - global route (13 min)
     - 0 overflow, 5,278,579 um; 236 slow drivers buffered after it; stage
       end -1.031 ns
   * - main detailed route
     - 0 markers after 7 iterations; antenna round 0 markers
   * - post-route repair (24 min)
     - before its repairs -0.989 ns; 202 slow drivers, 18 far-sink clock
       buffers, 5 twins; 50,792 cells held, 34 resized or removed; 794
       nets changed; detailed route 0 markers; one antenna round (28 diodes)
       then 0 antenna violations; after -0.670 ns
   * - route stage in all
     - 57 min
   * - finish report (the flow's own extraction and merged constraints)
     - WNS -0.26 ns, TNS -7.08 ns

Its sign-off
------------

``signoff run signoff/jbd_chip.toml`` inside ``make signoff`` (every group,
every mode and corner): **SIGNOFF FAIL**. Five groups failed only because
a pending row had nothing left under it (grid pins, antenna nets, IR run,
BIST enable slew, fanout: each r17 miss now met; the rows are gone since
``ddb5b2a``), and ``record`` because the recorded figures were r17's. The
misses (each under a pending row), from the run's report:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, func and bist, slow corner
     - -0.670 ns, 85 of 13,110 endpoints, TNS -34.26 ns; worst path
       ``u_band_ctrl.height_known`` to ``u_drain.next_word[57]`` (r17:
       -0.975 ns, 157 endpoints, TNS -66.56 ns)
   * - setup, typical and fast; shift at every corner
     - +0.643 and +0.992 ns; shift +6.900, +7.425, +7.671 ns
   * - hold, every mode
     - -0.170 ns (slow), -0.122 ns (typical), -0.076 ns (fast): band port 3's
       ``captured[30]`` to ``u_collar_band3.captured[30]/SCD``, 5 to 7
       endpoints. The collar's capture clock gate (sg13g2_slgcp_1) drove
       109 fF in 0.93 ns, so the capture clock came 0.88 ns after the launch
   * - clock slew, typical
     - 183 ps at ``u_band_ctrl.job_band_top[16]`` (1 of 5,387 pins; r17: 15,
       worst 261 ps)
   * - shift port skew
     - 1.707 ns: ``lanes[0].lane_wdata[18]`` at 4.503 ns against a mean of
       2.796 ns, behind lane 0's write clock gate; lane 1's gate drove 260 fF
       at 1.63 ns of slew (1.39 ns of delay)
   * - MISO pad capacitance
     - 10.25 pF, as on r17 (specification conflict)
   * - DRC
     - 1 marker, NW.b1 at (2036.66, 753.30), as on r17: two buffers of the
       placement repair in the R0 row under band1 (tb/pending)
   * - routing top_layer
     - the 26 bond-pad ports ('tool:' row)
   * - mutants
     - 23 of 30 (pending row)

Passed: LVS (26 of 26), gate-level simulation (18 of 18), antenna, grid,
IR drop 1.20% (14.4 mV; limit 3%), power 61.7 mW, routing (no open, short
or rule marker; 4,403,412 um of wire), BIST enable slew and fanout, and
the other groups. Not applicable: lock (the clone stood where no
specification lock folder was beside it; CI compares the lock), frozen,
rebuilt, levels. The own checks after it all passed: scan shift through
the four chains (1,343, 1,344, 1,344, 1,344 flops), four-state simulation,
grid electromigration, top-layer check, floorplan and constraint checks.
