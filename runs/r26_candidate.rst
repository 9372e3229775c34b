Candidate build of the closure changes (r26) and the repair trials (r26e, c1, c3)
==================================================================================

r26 is a fresh clone of ``c51ad43`` with an empty build folder, built at 8
threads (``make final sealed-gds``), with ``flow/eco_route.tcl`` of
``236b860`` in its route stage; the clone was then moved to ``8ad9117``
for ``make route-rounds`` (rounds 2 and 3) and ``make signoff``. It is the
first build with MISO on the push-pull pad, the rows against a macro's
N-well edge cut in the floorplan, and the clock gate and multiplexer
buffers placed before the tree. It is a candidate, not a clean build of one
commit: the clean-checkout build of ``8ad9117`` (r27) has the same flow
inputs except the refactored ``flow/rows.tcl``, whose rows came out the same.

Floorplan and tree
------------------

- ``flow/rows.tcl`` cut ``ROW_102_2`` under band1 and ``ROW_86`` at gray1;
  the floorplan check passed its new rule on the placed database, and on a
  copy with a row put back under band1 it failed that rule alone
  (``make check-floorplan-bad``).
- 20 clock gate and multiplexer buffers went in before the tree. The tree
  builder's own latency balancing inserted no delay buffer, with or without
  them (``CTS-0036``), and ``-balance_levels`` is obsolete in this release
  (``CTS-0132``). On the placement of ``043fd7a`` (trial c1) the buffers
  took CLK's largest insertion delay from 4.70 to 4.42 ns and the setup skew
  from 2.43 to 2.21 ns (placement parasitics, slow corner).
- A trial with the macros clustered within 100 um (c3) left 91 clock pins
  over 0.18 ns after the tree, against 81, and was dropped.
- After the tree, 81 clock pins stood over 0.18 ns at the slow corner with
  placement parasitics, up to 0.97 ns. The worst sit on leaf nets of 600 to
  1,000 um: ``flow/tree_zones.tcl`` moves leaf buffers into the spine beside
  a macro column while their sinks stay in the column's channels. This is
  the cause of the clock edits that the post-route repair still makes.

Global route and routing
------------------------

Global route ended with no overflow, 5,279,090 um of wire, and -0.191 ns
at the stage's end (the clean checkout of ``043fd7a``: -1.031 ns). The main
detailed route converged, and the route stage took 65 min with its first
repair round.

Repair rounds
-------------

.. list-table::
   :header-rows: 1

   * - round
     - session
     - clock edits
     - nets routed again
     - repair's extraction, before / after (ns)
   * - 1
     - route stage
     - 4 twins, 18 far-sink buffers for 14 nets (38 clock pins over 0.18 ns)
     - 606
     - -0.902 / -0.823
   * - 2
     - own
     - 3 twins, 1 far-sink buffer
     - 137
     - -0.426 / -0.036
   * - 3
     - own
     - 1 twin
     - 34
     - -0.036 / -0.068, no gain

A second round in the route stage's own session (trial r26e on r24's
routed database) stopped in ``repair_design``::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'fanout2966/X' and net 'net2965' at grid (1486800, 1695600): found route
    to 1 pins, expected 5

The first round's antenna repair had changed the net, and the global
router's routes of it were stale. Rounds after the first now run in
sessions of their own (``make route-rounds``), and r26's rounds 2 and 3 ran
that way without the error. The same round's first figures in the route
stage's session (-0.823 ns) and in a fresh session on the written database
(-0.426 ns) differ; the fresh one is sign-off's view.

Sign-off
--------

``make signoff`` at ``8ad9117`` on the clone (8 threads):
**SIGNOFF FAIL**, 24 groups passed; failed: drc, slack, clocks,
electrical, record; open: mutants, routing (top_layer).

.. list-table::
   :header-rows: 1

   * - item
     - r26
     - cause
   * - setup, func and bist, slow corner
     - -0.067 ns, 1 of 13,111 endpoints (``gray_word[72]`` to the grid's
       ``event_clamped``); typical and fast met; shift met
     - a ``sg13g2_nand3_1`` at 1.05 ns of slew into 75 fF and a
       ``sg13g2_nor2_2`` at 0.81 ns on the path, left by three rounds of
       ``repair_timing``
   * - hold
     - +0.041 ns (fast corner), met in every mode
     -
   * - clock pin slew, typical corner
     - 356 ps, 3 of 5,387 pins (host FIFO registers; limit 150 ps)
     - a twin of a spine leaf buffer, added in round 2 and 3 beside its
       original, drove its loads 650 um away; the last round did not look
       at the pins again
   * - input slew
     - band2's ``A_ADDR[6]`` at 0.617 ns (SRAM limit 0.595 ns)
     - left by ``repair_design`` in every round
   * - DRC
     - NW.b1 1 marker at (1645.08, 753.30); TM1.b 3 markers at
       (367.40, 700.55) and (2443.34, 761.02)
     - the row cut: cells in the row beside it at band1's corner, and the
       grid's TopMetal1 straps split at the 20 um row pieces beside gray1
       and band1
   * - record
     - cell area 828,400 um2 against 855,718 (r24), excepted endpoints
       824 against 830
     - runs/signoff.csv held r24's figures
   * - MISO pad load
     - the capacitance items pass
     - push-pull pad
   * - clock skew, shift port skew
     - 1.589 ns, 0.985 ns (r24: 1.756, 1.062)
     -
   * - power
     - 61.75 mW, 36.41 mW of it in the clock network (r24: 61.8, 36.5)
     -
   * - IR drop
     - 1.19% (14.3 mV) on VDD, 1.01% on VSS
     -

LVS (25 of 25 items), antenna, grid, gate-level simulation (18 of 18) and
equivalence passed. The hold repair of the rounds added no delay cell (r23
alone added 37). Own checks: scan shift simulation through 1,343, 1,344,
1,344 and 1,344 flops, four-state simulation and em-check passed, and the
top-layer check found no signal wire above Metal5.

Clean checkout of 8ad9117 (r27)
-------------------------------

r27 is a fresh clone of ``8ad9117`` with an empty build folder and one
``make signoff`` at 7 threads, started at 08:24 UTC. Its flow inputs are
r26's but for ``flow/rows.tcl``, refactored with the same rows. It repeated
r26 wherever compared: 5,279,090 um of global route and -0.191 ns at that
stage's end, the first repair round from -0.902 to -0.823 ns over 606 nets,
and at sign-off the same setup path at -0.067464 ns, the same clock pin at
356.39 ps and the same SRAM input at 0.6166 ns. LVS (25 of 25 items),
gate-level simulation (18 of 18), equivalence, crossings, antenna, grid,
IR drop and power passed. Its verdict, at 12:07 UTC, was r26's: SIGNOFF
FAIL, 24 groups passed; failed: drc (NW.b1 1 marker at (1645.08, 753.30),
TM1.b 3 markers at the same places), slack, clocks, electrical and record
(cell area 828,400 um2 and 824 excepted endpoints against r24's 855,718
and 830); open: mutants and routing. Its own checks had not ended when this
record was written, and its ``bist-load`` runs the script of ``8ad9117``,
which found no supply source and fails.

Clock tree figures
------------------

``make clock-report`` on r24 and r26, slow corner, with each run's sign-off
extraction (late arrivals in ns, with the mode's derates; fast corner in
the report files of each run's build folder):

.. list-table::
   :header-rows: 1

   * - group
     - r24 min / median / max, skew
     - r26 min / median / max, skew
   * - CLK registers, func
     - 2.160 / 2.775 / 3.602, 1.442
     - 2.245 / 2.763 / 3.914, 1.669
   * - CLK at the macros' functional clock pins
     - 1.524 / 2.054 / 2.681, 1.157
     - 1.532 / 2.042 / 2.342, 0.810
   * - BIST clock pins, bist
     - 1.524 / 1.870 / 2.505, 0.981
     - 1.532 / 1.837 / 2.341, 0.810
   * - HCLK registers, func
     - 1.800 / 1.905 / 2.222, 0.422
     - 1.748 / 1.839 / 2.178, 0.430
   * - SCLK registers, func
     - 1.204 / 1.217 / 2.014, 0.810
     - 1.272 / 1.281 / 2.058, 0.786
   * - HCLK registers on CLK, shift
     - 3.585 / 3.690 / 4.007, 0.422
     - 3.075 / 3.167 / 3.506, 0.430
   * - SCLK registers on CLK, shift
     - 3.213 / 3.226 / 3.994, 0.782
     - 3.113 / 3.122 / 3.862, 0.750
   * - DOTCLK_DIV registers
     - 5.760 / 5.761 / 5.761, 0.001
     - 5.153 / 5.154 / 5.156, 0.003

The buffers before the tree bring the multiplexed HCLK and SCLK branches
0.5 and 0.1 ns earlier in shift mode and the macro pins within 0.81 ns of
each other. The latest CLK register (3.914 ns) sits on one of the spine leaf
nets that the repair still has to mend. Sign-off: clock skew 1.589 ns
(r24: 1.756), shift port skew 0.985 ns (r24: 1.062), worst clock pin 356 ps
(r24: 139), clock network 36.41 of 61.75 mW (r24: 36.5 of 61.8), hold delay
cells added by the repair 0 (r23 alone: 37).

What followed
-------------

- ``65f5766``, ``d5160e8``, ``b7de6ca`` and ``c3ebf7c``: twins at their
  loads' centre, a buffer at each macro input over 0.5 ns, a stronger size
  or an output buffer for weak stages on paths within the setup margin,
  ahead of ``repair_timing``, and clock pin slew in a round's verdict.
  Trial r29 on a copy of r26's routed database ran them
  (runs/r29_repair_trial.rst).
- ``040259b``: the rows are blocked instead of cut, 2.5 um past the macro
  on each side. Trial f1 (the floorplan and placement of ``040259b`` on
  r26's synthesis) has the grid of ``043fd7a`` box for box and no cell in
  a blocked span after detailed placement. No routed build has it yet.
