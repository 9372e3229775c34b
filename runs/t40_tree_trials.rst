t40: clock tree trials for the third attempt
============================================

Trials, not builds of record. Each ran the tree stage alone (``do-cts``,
4 threads) on r35's placement (``3_place.odb`` of the release build), and
most went on through global route (``do-grt``, 4 threads). Each was read
with ``make tree-report`` (the clock report on the placement estimate,
func mode, slow corner; the clock network's power by class, typical corner,
r35's workload activity, an estimate) and, after global route, with
``scripts/clock_report.tcl`` on the global-routing estimate
(``SPEF=global_routing``). The code of each trial is that of the working
tree at the time. ``bc3f0f4`` (the candidate r41) has e45's settings, and
the commit after it e51's, which no routed build has run yet.

What the trials started from
----------------------------

r39's sign-off missed the insertion delay (2.938 ns against 2.5) and the skew
(0.873 ns against 0.7) on 227 registers behind long branch wires, failed hold
at band2's write data after the repair buffered band2's long tap wire, and
left every macro's lead below release 1.0's (runs/r39_candidate.rst). Read
against r39's sign-off, register by register:

- The flow's clock wire estimate (2.49 ohm/um, 0.145 fF/um) put the tree
  stage 0.20 ns later than sign-off on average (sd 0.09 ns). Sign-off's
  extraction of r39's 141 clock nets over 300 um gives a median of
  1.08 ohm/um and 0.174 fF/um before the corner factor; 82% of the clock
  wire is on Metal2 and Metal3. With those values (now in
  ``flow/layer_rc.tcl``) the tree stage of r39 reads 2.093 / 2.347 / 2.567 ns,
  0.02 ns later than sign-off on average (sd 0.09 ns).
- The outliers are wires that the router takes round a macro: the drain's
  registers read 2.50 ns on the tree stage and 2.94 ns at sign-off, behind a
  level-4 net of 0.416 pF (routed) in the channel of band2 and band3 whose
  loads lie in the channel of band0 and band1, across band1 and band2.
  Metal4 is closed over the macros and Metal5 along their pin edges
  (``flow/global_route.tcl``), so no clock wire crosses a macro.
- Global route reads the CLK registers 0.552 ns later than sign-off on
  average (sd 0.074 ns, r39), and sees those detours.
- On r39's tree stage the macros' clock pins reached 0.17 to 0.96 ns of
  slew, each tap driving its whole wire to the macro.

Trials
------

.. list-table:: CLK registers, func mode, slow corner: min / median / max / skew (ns)
   :header-rows: 1

   * - trial
     - change
     - tree stage
     - clock power (mW)
     - global route
   * - r39
     - the candidate of the second attempt, read with the new estimate
     - 2.093 / 2.347 / 2.567 / 0.474
     - 17.81
     - 2.585 / 2.857 / 3.609 / 1.024
   * - e32
     - macros on chains of ``sg13g2_buf_16`` (700 um) from an ancestor of
       their capture register; leaf buffers moved to nearby nets to bring
       their registers into 1.80 to 2.40 ns
     - 2.050 / 2.353 / 2.596 / 0.546
     - 18.41
     - 2.410 / 2.766 / 4.824 / 2.414
   * - e33
     - macros in pairs across a channel share a chain; every clock buffer
       may move, from the root down
     - 2.105 / 2.322 / 2.580 / 0.474
     - 17.98
     - 2.462 / 2.751 / 3.611 / 1.149
   * - e38
     - chains from a root beside the pad buffer, on paths clear of the
       macros; branch taps chosen with TEST high, retuned at the end; clock
       buffers moved clear of the macros (300 um); window 1.85 to 2.45 ns
     - 2.030 / 2.392 / 2.867 / 0.836
     - 18.25
     - 2.389 / 2.737 / 3.801 / 1.412
   * - e40
     - the tree builder's own root buffer of the register tree taken out;
       the registers that drive macro inputs held where they are
     - 1.792 / 2.354 / 2.829 / 1.036
     - 18.44
     - 1.814 / 2.667 / 4.046 / 2.231
   * - e41
     - repeaters at waypoints round the macros for buffers that cannot move
       clear of them
     - 1.842 / 2.388 / 3.215 / 1.373
     - 18.59
     - not read
   * - e43
     - windows only for the registers around the macros; no retuning, the
       root buffer kept
     - 1.833 / 2.379 / 3.126 / 1.293
     - 18.09
     - 1.816 / 2.451 / 4.480 / 2.664
   * - e45
     - e43 without the leaf moves and the moves clear of the macros (the
       settings of ``bc3f0f4``)
     - 2.072 / 2.304 / 2.526 / 0.454
     - 17.86
     - 2.288 / 2.569 / 3.891 / 1.603
   * - e46
     - e45 with the moves clear of the macros
     - not read
     - not read
     - 2.462 / 2.728 / 4.260 / 1.798
   * - e49
     - e45 with a ``sg13g2_buf_2`` in front of each leaf buffer of a macro's
       early capture registers, up to 2.48 ns
     - 2.072 / 2.308 / 2.733 / 0.661
     - 18.20
     - 2.238 / 2.569 / 4.054 / 1.816
   * - e50
     - e49 with chain buffers up to 800 um apart, and the bound checked on
       every register behind the leaf
     - 2.081 / 2.306 / 2.540 / 0.459
     - 18.02
     - stopped
   * - e51
     - e50 with the early capture registers moved to a leaf buffer of their
       own before the delay (the settings of the commit after ``bc3f0f4``)
     - 2.088 / 2.306 / 2.548 / 0.460
     - 18.87
     - 2.238 / 2.660 / 3.759 / 1.521
   * - e52
     - e51 with the bound at 2.50 ns
     - 2.088 / 2.306 / 2.573 / 0.485
     - 19.02
     - 2.241 / 2.612 / 4.372 / 2.131

e34 to e37, e42, e44, e47 and e48 were stopped before their results, and e50
after its tree stage. e34 to
e37 ran for over half an hour in the tree stage, where a search over every
instance for each candidate place took the time; the search now reads the
macros' outlines once. e39 took out two buffers of the DOTCLK_DIV tree,
which stays as it is, and was discarded.

.. list-table:: Macro leads over the earliest capture register, slow corner (ns)
   :header-rows: 1

   * - macro
     - release 1.0 (sign-off)
     - r39 sign-off
     - e38 global route
     - e45 tree stage
     - e45 global route
     - e51 tree stage
     - e51 global route
   * - band0
     - 0.657
     - 0.385
     - 0.625
     - 0.480
     - 0.801
     - 0.708
     - 0.717
   * - band1
     - 0.659
     - 0.276
     - 0.529
     - 0.562
     - 0.796
     - 0.751
     - 0.738
   * - band2
     - 0.897
     - 0.050
     - 0.722
     - 0.574
     - 0.472
     - 0.933
     - 1.004
   * - band3
     - 0.841
     - 0.805
     - 0.614
     - 0.623
     - 0.589
     - 0.889
     - 0.982
   * - ctx
     - 0.751
     - 0.585
     - 1.114
     - 0.910
     - 0.939
     - 0.951
     - 0.964
   * - gray0
     - 0.750
     - 0.450
     - 0.929
     - 0.543
     - 0.470
     - 0.678
     - 0.806
   * - gray1
     - 0.757
     - 0.380
     - 0.813
     - 0.430
     - 0.389
     - 0.678
     - 0.824
   * - gray2
     - 0.570
     - 0.238
     - 1.026
     - 0.634
     - 0.465
     - 0.657
     - 0.633
   * - gray3
     - 0.567
     - 0.313
     - 1.001
     - 0.626
     - 0.426
     - 0.649
     - 0.559
   * - pat0
     - 0.645
     - 0.067
     - 1.441
     - 1.199
     - 1.246
     - 1.223
     - 1.237
   * - pat1
     - 0.751
     - 0.366
     - 1.337
     - 1.175
     - 1.180
     - 1.217
     - 1.223

What each step showed
---------------------

- Chains give the macros short, strong clock wires: no macro clock pin was
  over the repair's 0.18 ns at global route on e38 and e45 (r39: all eleven
  macros, 0.23 to 0.62 ns). Their arrival is bound by their length, at
  about 0.2 ns for each 700 um stage: on e45's tree stage the pins come
  1.06 ns (pat1) to 1.74 ns (gray0 and gray1) after the pad.
- A chain down the gray column ran across four macros; global route took it
  round them, and gray0's and gray1's pins came 0.77 ns later than on the
  tree stage (e33). The paths now cross no macro.
- Chains that started at the pad buffer's own net raised its load, and
  every register's arrival, by 0.12 ns (e33); a root of their own beside it
  holds that.
- The HCLK and SCLK registers' arrival in shift mode is CLK's through the
  multiplexers' input A1. With TEST free, as the flow's constraints leave
  it, their late arrival was HCLK's or SCLK's, and the HCLK registers' median
  came 0.23 to 0.24 ns after the CLK median (e32, e33). The taps are now
  chosen with TEST held high, and the gap is 0.17 ns (e45): the tap's own
  wire to the multiplexer, taken as 0.15 ns, is longer.
- Moving leaf buffers to nearby nets (e32 to e43) brought the tree stage's
  registers into their window only where a net of the right arrival passed
  within 200 um, and each move added wire to another net. At global route
  the maximum rose every time (3.80 to 4.82 ns against 3.61 ns for r39),
  and setup at global route fell (e40: -0.589 ns at band0's inputs). The
  moves clear of the macros (e38, e46) did not take the detours out: the
  band column's level-4 net kept a load across band1 and band2 that no
  place within 300 um cleared, and a net with one detoured branch is slow
  for all of its loads. Both steps stay in the code, switched off
  (``CLOCK_BALANCE_REACH`` and ``CLOCK_UNCROSS_REACH`` at 0).
- Release 1.0's leads and a 2.5 ns bound on the registers pull against each
  other: the macros come no earlier than their chains allow, 1.5 to 1.74 ns
  for band0 to band3, gray0 and gray1, so their capture registers would
  have to arrive at 2.34 to 2.50 ns, against a median of 2.30 ns.
- The candidate of the third attempt, r41, takes e45's settings: the tree of
  r39 with the chains, the new estimate and the branch taps chosen with
  TEST high.
- Global route's largest arrival moves far between trees that differ little
  (e51 3.759 ns, e52 4.372 ns): it follows which branch the router takes
  round a macro.
- A macro's early capture registers can arrive later without moving the
  rest of the tree: moved to a leaf buffer of their own, with a
  ``sg13g2_buf_2`` in front, they gave every macro release 1.0's lead on
  e51's tree stage but gray0 and gray1 (0.678 ns), and the CLK registers
  kept 2.088 to 2.548 ns. With the bound at 2.50 ns (e52) gray0's and
  gray1's leads stayed at 0.668 and 0.670 ns, so the bound does not hold
  their earliest capture registers; what does is not yet found. At global
  route gray3 was 0.008 ns short and the rest over, and the flow's repair
  there ended at +0.108 ns (r39: +0.030 ns). Put in front of the whole leaf
  (e49), the delay also moved registers that were not the macro's.
