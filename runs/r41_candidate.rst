r41: release 1.1 candidate of the third attempt
================================================

One ``make signoff NUM_CORES=8 CPUS=0-7 BIST_LOAD_CPUS=8-13`` of
``bc3f0f4`` on a fresh clone with an empty build folder, started at 11:39
UTC. Its placement equals r35's (``3_place.odb`` byte for byte) and its tree
stage is trial e45's (runs/t40_tree_trials.rst): the tree of r39 with the
macros on chains of their own, the flow's clock wire estimate from sign-off's
extraction, and the branch taps chosen with TEST held high. It does not have
the capture delays of the commit after it. Figures are sign-off's, or
``scripts/clock_report.tcl`` on sign-off's extraction, slow corner unless
named.

Verdict
-------

Sign-off's verdict: SIGNOFF FAIL with 26 groups passed. Failed: slack
(setup at the slow corner, func and bist modes), electrical (slew at two
macro inputs) and record (as expected: cell area, power, setup slack and
wire length moved from release 1.0's). Open, as on release 1.0: mutants
(23 of 30 caught) and routing (the top_layer 'tool:' row, tried again with
signoff 1.6d: the same 26 signal ports on the bond pads' TopMetal2). Sign-off's
verdict came 2 h 6 min after the start.

The candidate is not released, and release 1.0 stays current.

What failed and why
-------------------

- Setup, func and bist modes, slow corner: -1.052 ns at band0's
  ``A_DIN[54]``, 4 of 13,110 endpoints, 2.556 ns in all. The path starts at
  the drain's ``read_request`` register (2.291 ns), passes a hold delay cell
  (``hold9817``, 0.762 ns) and then crosses the chip through 17 channel,
  wire and fanout buffers to band0's data input (11.898 ns), against band0's
  clock at its chain's end. On r39 band0's input setup was +0.705 ns, with
  its clock pins at 1.785 ns; on r41 they are at 1.566 ns and the input path
  is longer by the hold cell and its detour.
- Slew, every mode at the slow and typical corners: ``A_BM[61]`` of gray0 and
  gray1 at 1.064 ns (limit 0.595 ns at the slow corner), one net to both
  macros. The repair's second round left it, and the setup miss, on the
  database that went on: its own report read setup -1.052 ns and 2 slew
  violations after round 2, against -0.754 ns and none after round 1, and
  the rounds stopped there, since round 2 gained nothing.
- The record check, against release 1.0's figures, as expected for a
  candidate (doc/design_review.rst, C5).

Hold was met in every mode and corner, where r39 missed it at band2's write
data (-0.213 ns): the macros' clock pins no longer hang on long tap wires.

Clock groups
------------

.. list-table:: Every clock group, sign-off's extraction (ns)
   :header-rows: 1

   * - group, mode, corner
     - pins
     - r41 min / median / max / skew
     - r39
   * - CLK registers, func, slow
     - 5187
     - 1.991 / 2.255 / 3.065 / 1.074
     - 2.065 / 2.308 / 2.938 / 0.873
   * - CLK macro pins, func, slow
     - 12
     - 1.119 / 1.646 / 1.818 / 0.699
     - 1.373 / 1.836 / 2.109 / 0.735
   * - HCLK registers, func, slow
     - 159
     - 1.535 / 1.554 / 1.911 / 0.375
     - 1.476 / 1.493 / 1.902 / 0.427
   * - SCLK registers, func, slow
     - 39
     - 1.209 / 1.218 / 2.000 / 0.791
     - 1.205 / 1.214 / 1.994 / 0.789
   * - DOTCLK_DIV registers, func, slow
     - 2
     - 3.715 / 3.715 / 3.716 / 0.002
     - 4.224 / 4.224 / 4.225 / 0.002
   * - CLK registers, shift, slow
     - 5385
     - 1.991 / 2.256 / 3.065 / 1.074
     - 1.971 / 2.307 / 2.973 / 1.002
   * - HCLK registers on CLK, shift, slow
     - 159
     - 2.308 / 2.326 / 2.683 / 0.375
     - 1.971 / 1.988 / 2.397 / 0.427
   * - SCLK registers on CLK, shift, slow
     - 39
     - 2.175 / 2.183 / 2.941 / 0.766
     - 2.210 / 2.219 / 2.973 / 0.763
   * - BIST macro pins, bist, slow
     - 12
     - 1.118 / 1.646 / 1.818 / 0.700
     - 1.200 / 1.600 / 1.796 / 0.596
   * - CLK registers, func, fast
     - 5187
     - 0.866 / 0.962 / 1.504 / 0.639
     - 0.905 / 0.999 / 1.419 / 0.515

394 CLK registers arrive after 2.5 ns: the capture registers of band2's and
band3's collars (2.53 and 2.67 ns on average), the drain's (up to 3.0 ns)
and the band0 and band1 collars' mismatch flags. Against e45's tree stage
the registers came 0.021 ns earlier on average (sd 0.110 ns), so the new
clock wire estimate holds for most of the tree; the outliers, up to
0.606 ns later, are the drain's registers behind the band column's level-4
net, which the router takes round band1 and band2, as on r39.

.. list-table:: Clock network by class, typical corner, sign-off's workload activity, sign-off's extraction (mW)
   :header-rows: 1

   * - class
     - r35 cells
     - r35
     - r39 cells
     - r39
     - r41 cells
     - r41
   * - leaf buffers
     - 808
     - 20.695
     - 802
     - 10.293
     - 802
     - 10.337
   * - branch buffers and repeaters
     - 665
     - 11.617
     - 555
     - 6.557
     - 555
     - 6.604
   * - taps and macro chains
     - 0
     - 0
     - 30
     - 1.301
     - 39, and the chains' root
     - 1.321
   * - far register buffers (tree stage and repair)
     - 26
     - 0.211
     - 29
     - 0.376
     - 16
     - 0.062
   * - pad, gate and multiplexer buffers, gates, multiplexers
     - 40
     - 0.056
     - 43
     - 0.110
     - 43
     - 0.108
   * - dummy loads and the tree builder's wire repeaters
     - 700
     - 3.923
     - 0
     - 0
     - 0
     - 0
   * - DOTCLK buffer and divider inverters
     - 9
     - 0.012
     - 9
     - 0.003
     - 9
     - 0.003
   * - clock network
     - 2,248
     - 36.513
     - 1,468
     - 18.641
     - 1,465
     - 18.435

``scripts/tree_power.tcl`` on r41's final database, sign-off's typical
extraction and its workload activity; sign-off's clock group read
18.431 mW.

Macro leads
-----------

.. list-table:: Lead of the macro clock over its earliest capture register, slow corner (ns)
   :header-rows: 1

   * - macro
     - release 1.0
     - r39
     - r41 clock pins, tree stage / sign-off
     - r41 lead
     - r41 setup from outputs
     - r41 hold at inputs
     - r41 setup at inputs
   * - band0
     - 0.657
     - 0.385
     - 1.679 / 1.566
     - 0.583
     - 0.120
     - 1.089
     - -1.052
   * - band1
     - 0.659
     - 0.276
     - 1.679 / 1.565
     - 0.698
     - 0.855
     - 0.924
     - 0.444
   * - band2
     - 0.897
     - 0.050
     - 1.514 / 1.818
     - 0.284
     - 1.377
     - 0.192
     - 1.586
   * - band3
     - 0.841
     - 0.805
     - 1.514 / 1.816
     - 0.338
     - 1.238
     - 0.226
     - 1.708
   * - ctx (A / B)
     - 0.751
     - 0.585 / 0.581
     - 1.349 / 1.379
     - 0.818 / 0.874
     - 3.079 / 3.205
     - 0.339 / 0.338
     - 0.872 / 5.098
   * - gray0
     - 0.750
     - 0.450
     - 1.738 / 1.727
     - 0.533
     - 0.251
     - 0.607
     - 2.029
   * - gray1
     - 0.757
     - 0.380
     - 1.737 / 1.727
     - 0.392
     - 1.477
     - 0.607
     - 2.384
   * - gray2
     - 0.570
     - 0.238
     - 1.530 / 1.730
     - 0.414
     - 1.549
     - 0.471
     - 1.964
   * - gray3
     - 0.567
     - 0.313
     - 1.529 / 1.729
     - 0.405
     - 1.521
     - 0.263
     - 1.836
   * - pat0
     - 0.645
     - 0.067
     - 1.126 / 1.168
     - 1.014
     - 1.413
     - 0.740
     - 1.895
   * - pat1
     - 0.751
     - 0.366
     - 1.057 / 1.119
     - 0.994
     - 1.762
     - 0.620
     - 2.234

Four macros have release 1.0's lead (band1, ctx, pat0, pat1); the others
fall short, though each is above r39's but band3's. The chains
of band0 and band1 came 0.11 ns earlier at sign-off than on the tree stage;
those of band2 and band3, and of gray2 and gray3, 0.30 and 0.20 ns later,
as global route had shown for band2 and band3 (2.041 ns on e45), which
points at detours on their routed wires. Without the capture delays of the
commit after ``bc3f0f4`` the capture registers stay where the tree put them.

The repair
----------

Round 1 twinned no clock buffer, moved no clock gate buffer, and added 5
clock buffers for 3 nets with clock pins over 0.18 ns: render lane 0's and
lane 1's gated registers (``lane_wdata``, ``op_offset``, ``write_addr``,
``write_bank``; 0.20 to 0.44 ns). No macro clock pin was over (r39: ten of
the eleven macros in round 1). Round 2 made no clock edit. The repair's own
figures: before round 1 setup -0.627 ns and hold -0.863 ns (15 misses);
after round 1 -0.754 and -0.254 ns; after round 2 -1.052 and -0.272 ns, with
2 slew violations; ``route-rounds: no gain after round 2``. r39's four rounds
ended at +0.114 ns.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r35 (release 1.0)
     - r39
     - r41
   * - setup, func and bist, slow / typical / fast (ns)
     - +0.0097 / +0.620 / +0.969
     - +0.114 / +0.866 / +1.166
     - -1.052 / +0.846 / +1.156
   * - setup, shift (ns)
     - +7.192 / +7.754 / +8.089
     - +7.201 / +7.685 / +7.752
     - +7.180 / +7.612 / +7.700
   * - hold, every mode, slow / typical / fast (ns)
     - +0.170 / +0.067 / +0.015
     - -0.213 / -0.111 / -0.074
     - +0.192 / +0.115 / +0.041
   * - clock skew, port skew (ns); clock slew (ps, typical)
     - 1.508, 0.948; 138.2
     - 0.951, 0.622; 97.0
     - 1.023, 0.735; 80.9
   * - total power, clock group (mW, workload, typical)
     - 61.85, 36.51
     - 43.98, 18.64
     - 43.78, 18.43
   * - DRC markers; LVS; antenna
     - 0; 25 of 25; pass
     - 0; 25 of 25; pass
     - 0; 25 of 25; pass
   * - IR drop, VDD
     - 0.83%
     - 0.43% (5.11 mV)
     - 0.43% (5.15 mV)
   * - placed cells, cell area (um2), wire (um)
     - 50,172, 832,394, 4,423,253
     - 48,662, 777,160, 4,174,607
     - 48,632, 776,315, 4,182,574

Sign-off's clocks group passed (30 of 30), and so did timing's other
groups but slack and electrical: Liberty limits but the two slews,
crossings, equivalence, gate-level simulation (18 of 18), LVS, antenna,
IR drop, power and DRC with seal ring and fill.

After sign-off
--------------

The own checks after sign-off: scan shift passed (chains of 1,343, 1,344,
1,344 and 1,344 flops, 288 bits through each), four-state simulation
passed, em-check at the workload passed (worst Metal1 piece at 36.2% on VDD
and 36.3% on VSS), and the top-layer check found no signal wire above
Metal5. The BIST load's grid passed at the slow corner (VDD 17.08 mV,
VSS 15.12 mV, limit 36 mV; estimates, abstract SRAM views), at the typical corner (VDD 19.21 mV, VSS 16.95 mV, worst Metal1
piece at 40.8%) and at the fast corner (VDD 22.56 mV, VSS 19.76 mV, worst
Metal1 piece at 48.4%). The floorplan and flow checks passed, ``make
clock-report`` gave the figures above, and ``make views`` wrote every view,
with view-check passing at every corner. The whole ``make signoff`` took
2 h 25 min (11:39:37 to 14:04:36 UTC), ending with exit status 2 because
sign-off failed.

What the third attempt leaves
-----------------------------

- The macros' chains fixed r39's failure: no long tap wire, no repair
  buffer on a macro clock pin, hold met everywhere. Their arrival at
  sign-off differs from the tree stage by -0.11 ns (band0, band1) to
  +0.30 ns (band2, band3), which global route showed for band2 and band3;
  their routed wires are the place to look.
- Band0's input setup is the new limit: with band0's clock 0.22 ns earlier
  than on r39 and a chip-long data path from the drain's ``read_request``
  carrying a 0.76 ns hold delay cell, ``A_DIN[54]`` missed by 1.052 ns.
  The lead that the band read needs and the setup of band0's inputs pull
  against each other (release 1.0: lead 0.657 ns, input setup +0.406 ns;
  r39: 0.385 and +0.705 ns).
- The insertion delay's tail is the same as r39's: the drain's registers
  behind the band column's level-4 net, routed round band1 and band2, and
  now the band2 and band3 collars' capture registers.
- The capture delays of the commit after ``bc3f0f4`` give the leads on the
  tree stage (e51); they delay only registers that launch no macro input.

Picture
-------

``doc/clock_tree_r41.png`` (``scripts/clock_tree_picture.py``): the macro
chains run from the pad down the middle of the core and along the channels
to the macros' pins (323 mm of stars in all).
