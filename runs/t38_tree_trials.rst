t38: clock tree trials at the tree stage, and one routed trial
===============================================================

Trials, not builds of record. Each tree trial ran the tree stage alone
(``do-cts``, 4 threads) on r35's placement (``3_place.odb`` of the release
build), with the tree settings of the row, and was read with ``make
tree-report``: the clock report on the placement estimate (func mode, slow
corner) and the clock network's power by class (typical corner, r35's
workload activity, an estimate). One trial, t19a, was then built through
sign-off on a fresh clone of ``315943f`` (``make signoff``, 8 threads).

Tree stage
----------

.. list-table:: CLK registers, func mode, slow corner, placement estimate
   :header-rows: 1

   * - trial
     - change
     - min / median / max / skew (ns)
     - clock power (mW)
   * - r35
     - release 1.0: ``sg13g2_buf_16`` throughout, dummy loads, ``flow/tree_zones.tcl``
     - 2.543 / 3.139 / 4.489 / 1.945
     - 35.44
   * - e2
     - leaves ``buf_4``, branches ``buf_8``, no dummy loads
     - 2.687 / 3.263 / 4.873 / 2.186
     - 17.80
   * - e3
     - e2 without ``tree_zones.tcl``
     - 2.610 / 3.215 / 4.672 / 2.062
     - 18.73
   * - e8
     - e3 with pad buffers, the tree builder's obstruction handling off, every buffer sized (``buf_2`` to ``buf_16``, 0.12 ns)
     - 2.602 / 3.328 / 3.782 / 1.180
     - 10.27
   * - e9
     - sizes ``buf_4`` to ``buf_16``, 0.10 ns
     - 2.577 / 3.074 / 3.249 / 0.672
     - 12.23
   * - e11 (t19a)
     - sizes ``buf_8`` and ``buf_16``, 0.10 ns
     - 2.477 / 2.805 / 3.085 / 0.608
     - 16.90
   * - e12
     - e11 with repeaters every 400 um
     - 2.122 / 2.376 / 2.908 / 0.786
     - 16.85
   * - e14
     - repeaters every 800 um
     - 1.991 / 2.466 / 2.909 / 0.919
     - 16.45
   * - e15
     - e12 with sizes ``buf_4`` to ``buf_16``
     - 2.210 / 2.506 / 2.912 / 0.703
     - 12.17
   * - e17
     - e15 with twins and the multiplexers' CLK inputs tapped
     - 2.210 / 2.508 / 2.946 / 0.737
     - 12.24
   * - e23
     - e17 with sizes ``buf_8`` and ``buf_16``, every clock gate tapped, macros hung on taps
     - 2.283 / 2.534 / 3.051 / 0.767
     - 18.13
   * - e25
     - e23 with taps halfway to their pins, far buffers for registers only
     - 2.305 / 2.884 / 3.235 / 0.930
     - 17.55
   * - e27
     - e25 with taps beside their net's driver (the candidate)
     - 2.272 / 2.520 / 2.923 / 0.651
     - 17.81
   * - e28
     - e27 with the macros left to the tree builder
     - 2.188 / 2.424 / 2.846 / 0.658
     - 17.59

What each step showed:

- The register tree of release 1.0 had its leaf buffers in two rows at the
  ends of the central channel and 1 mm leaf nets (``doc/clock_tree_r35.png``
  shows the released chip's tree). The tree builder's obstruction handling moved
  branch buffers off the corridors' placement blockages by up to 1.2 mm, away
  from their sinks, and ``tree_zones.tcl`` moved 558 to 600 buffers after the
  tree was built. With both gone the star length of the clock nets fell from
  975 to 300 mm.
- CLK's pad drove 285 fF of wire to the root with 0.79 ns of slew, and the
  root took 0.72 ns on it. A ``buf_16`` beside the pad took 0.5 ns off every
  register.
- Repeaters every 200 um gave the register tree two more levels than every
  400 um: 0.43 ns on the median register (e11 against e12). At 800 um the
  earliest registers came earlier still, and the skew grew.
- The clock gates' branches came last, 0.4 to 0.5 ns after the ungated
  registers (e12: collar capture and lane registers at 2.7 to 2.9 ns),
  because the tree builder puts the gates' clock inputs on its sparse macro
  tree. Taps on ancestor nets bring them to the CLK median. In shift mode the
  HCLK and SCLK registers came 0.5 ns after the CLK registers (e15: 2.96 to
  3.17 ns against a median of 2.51), and the multiplexer taps bring them
  within the CLK registers' range (e17: 2.73 to 2.93).
- Far buffers on a clock gate's pin, or a tap halfway to its pins, add a
  stage or load the upper nets (e23, e25). Taps stand beside their net's
  driver, and only registers get far buffers.
- Hanging the macros on taps (e27) costs 0.1 ns on the median register
  against leaving them to the tree builder (e28), and gives each macro
  a lead of 0.36 to 0.92 ns at the tree stage, against 0.21 to 0.98 ns.

Routed trial t19a
-----------------

t19a is e11's tree (repeaters every 200 um, no taps, no far buffers at the
tree stage) built through sign-off: ``make signoff NUM_CORES=8 CPUS=0-7``
on a fresh clone of ``315943f``, 03:48 to 06:11 UTC (sign-off's verdict).
Its BIST load activity was stopped by hand to free CPUs for the tree
trials, so its own checks after sign-off were not judged.

.. list-table:: t19a against r35, func mode, slow corner, sign-off extraction
   :header-rows: 1

   * - figure
     - r35
     - t19a
   * - CLK registers min / median / max / skew (ns)
     - 2.258 / 2.738 / 3.647 / 1.389
     - 2.298 / 2.802 / 3.533 / 1.234
   * - clock network power (mW, sign-off's workload)
     - 36.51
     - 17.53
   * - total power (mW)
     - 61.85
     - 42.87
   * - LVALID setup (ns)
     - +0.010
     - +0.366
   * - band0 lead / read setup / address setup (ns)
     - 0.657 / 0.135 / 0.406
     - 0.487 / 0.484 / 0.216
   * - band2 lead (ns)
     - 0.897
     - 0.402
   * - sign-off's clock skew, port skew (ns)
     - 1.508, 0.948
     - 1.175, 0.688
   * - setup, slow corner; hold, fast corner (ns)
     - +0.0097; +0.015
     - +0.129; +0.025
   * - clock slew (ps, typical)
     - 138.2
     - 133.3
   * - IR drop, VDD
     - 0.83%
     - 0.38%
   * - placed cells, cell area (um2), wire (um)
     - 50,172, 832,394, 4,423,253
     - 49,310, 786,434, 4,192,898

Sign-off ended SIGNOFF FAIL with 28 groups passed: timing, clocks,
electrical, DRC (seal ring and fill), LVS, antenna, IR drop, power and
gate-level simulation among them. Routing and mutants stayed open as in
release 1.0, and the record check failed as expected on the three figures
that moved from release 1.0's (``cell_area_um2`` 7.8643e+05 against
8.3239e+05, ``power_mw`` 42.874 against 61.848, ``wire_length_um``
4.1929e+06 against 4.4232e+06). Its own checks were stopped with the run. The repair
rounds made clock edits: 3 twins and 13 far buffers in round 1, 2 and 1 far
buffers in rounds 2 and 3, none in round 4, which ended clean at +0.129 ns.
Those edits are where the tree stage and sign-off part: registers behind
the new buffers came 0.3 to 0.5 ns later than on the tree stage
(collar capture registers of band2 and band3, +0.39 ns on average), while
the bulk of the registers kept their tree-stage arrival (median 2.809
against 2.802 ns). So the tree stage's estimate is close for this tree, and
the targets must be met there, with nothing left for the repair. The macro
leads of band2, band3, gray2 and gray3 fell below release 1.0's, which led
to the macro taps of e23 to e27.
