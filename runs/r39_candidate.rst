r39: release 1.1 candidate, the rebuilt clock tree
==================================================

One ``make signoff NUM_CORES=8 CPUS=0-7 BIST_LOAD_CPUS=8-13`` of
``2eeb587`` on a fresh clone with an empty build folder, started at 05:59
UTC. The tree stage is e27's of runs/t38_tree_trials.rst. Sign-off's
verdict is SIGNOFF FAIL with 27 groups passed: slack failed on hold at
band2's write data, and the record check on the figures that moved from
release 1.0's; mutants and routing stayed open, as on release 1.0. The
candidate is not released, and release 1.0 stays current. Figures below are sign-off's,
or ``scripts/clock_report.tcl`` and ``scripts/tree_power.tcl`` on
sign-off's extraction, slow corner unless named.

Clock network
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - r35 (release 1.0)
     - r39
   * - clock network power, sign-off's workload (mW)
     - at most 22
     - 36.51
     - 18.64
   * - total power (mW)
     - at most 50
     - 61.85
     - 43.98
   * - CLK registers, func, min / median / max (ns)
     - max at most 2.5
     - 2.258 / 2.738 / 3.647
     - 2.065 / 2.308 / 2.938
   * - CLK registers' skew, func (ns)
     - at most 0.7
     - 1.389
     - 0.873
   * - HCLK / SCLK registers on CLK, shift (ns)
     - with the CLK registers
     - 2.969 to 3.457 / 3.081 to 3.846
     - 1.971 to 2.397 / 2.210 to 2.973
   * - HCLK / SCLK registers, func (ns)
     - reported
     - 1.581 to 2.069 / 1.207 to 2.004
     - 1.476 to 1.902 / 1.205 to 1.994
   * - CLK macro pins, func (ns)
     - reported
     - 1.506 to 2.368
     - 1.373 to 2.109
   * - LVALID setup at its pin (ns)
     - met
     - +0.010
     - +0.377
   * - post-route clock edits, rounds 1 to 4
     - none
     - 2 twins, 10 gate buffers moved, 26 buffers
     - 14 buffers for 12 nets, then 1 a round on band2's clock pin

Sign-off's clocks group passed (30 of 30 items: clock slew, port skew and
clock skew), the clock tree's own figures beside it.

.. list-table:: Clock network by class, typical corner, sign-off's workload activity (mW)
   :header-rows: 1

   * - class
     - r35 cells
     - r35
     - r39 cells
     - r39
   * - leaf buffers
     - 808 (``buf_16``)
     - 20.695
     - 802 (``buf_8``)
     - 10.293
   * - branch buffers and repeaters
     - 665 (``buf_16``)
     - 11.617
     - 555 (450 ``buf_8``, 105 ``buf_16``)
     - 6.557
   * - dummy loads
     - 680
     - 2.781
     - 0
     - 0
   * - taps
     - 0
     - 0
     - 30
     - 1.301
   * - far register buffers (tree stage and repair)
     - 26
     - 0.211
     - 29
     - 0.376
   * - pad, gate and multiplexer buffers, gates, multiplexers
     - 40
     - 0.056
     - 43
     - 0.110
   * - tree builder's wire repeaters
     - 20
     - 1.142
     - 0
     - 0
   * - DOTCLK buffer and divider inverters
     - 9
     - 0.012
     - 9
     - 0.003
   * - clock network
     - 2,248
     - 36.513
     - 1,468
     - 18.641

The registers' own internal power is 21.13 mW on r39 against 21.08 mW on
r35, so the slower clock edges cost the registers almost nothing.

.. list-table:: Every clock group, sign-off's extraction (ns; shift and bist at the slow corner)
   :header-rows: 1

   * - group, mode, corner
     - pins
     - min / median / max / skew
   * - BIST macro pins, bist, slow
     - 12
     - 1.200 / 1.600 / 1.796 / 0.596
   * - CLK macro pins, func, slow
     - 12
     - 1.373 / 1.836 / 2.109 / 0.735
   * - CLK registers, func, slow
     - 5187
     - 2.065 / 2.308 / 2.938 / 0.873
   * - DOTCLK_DIV registers, func, slow
     - 2
     - 4.224 / 4.224 / 4.225 / 0.002
   * - HCLK registers, func, slow
     - 159
     - 1.476 / 1.493 / 1.902 / 0.427
   * - SCLK registers, func, slow
     - 39
     - 1.205 / 1.214 / 1.994 / 0.789
   * - CLK registers, shift, slow
     - 5385
     - 1.971 / 2.307 / 2.973 / 1.002
   * - HCLK registers on CLK, shift, slow
     - 159
     - 1.971 / 1.988 / 2.397 / 0.427
   * - SCLK registers on CLK, shift, slow
     - 39
     - 2.210 / 2.219 / 2.973 / 0.763
   * - CLK macro pins, func, fast
     - 12
     - 0.596 / 0.826 / 0.962 / 0.366
   * - CLK registers, func, fast
     - 5187
     - 0.905 / 0.999 / 1.419 / 0.515
   * - DOTCLK_DIV registers, func, fast
     - 2
     - 1.727 / 1.728 / 1.728 / 0.001
   * - HCLK registers, func, fast
     - 159
     - 0.646 / 0.657 / 0.879 / 0.233
   * - SCLK registers, func, fast
     - 39
     - 0.496 / 0.503 / 0.825 / 0.329

The DOTCLK_DIV registers stand behind the divider and its buffer, which are
as in release 1.0 (6.010 ns at the slow corner there, 4.224 ns here, since
the divider's own clock now arrives earlier).

Macro leads
-----------

.. list-table:: Lead of the macro clock over its earliest capture register (ns)
   :header-rows: 1

   * - macro
     - r35
     - r39 tree stage
     - r39 sign-off
     - r39 setup from outputs
     - r39 hold at inputs
   * - band0
     - 0.657
     - 0.500
     - 0.385
     - 0.114
     - +0.678
   * - band1
     - 0.659
     - 0.623
     - 0.276
     - 0.276
     - +0.382
   * - band2
     - 0.897
     - 0.805
     - 0.050
     - 1.137
     - -0.213
   * - band3
     - 0.841
     - 0.923
     - 0.805
     - 1.758
     - +0.332
   * - gray0
     - 0.750
     - 0.544
     - 0.450
     - 0.320
     - +0.539
   * - gray2
     - 0.570
     - 0.556
     - 0.238
     - 1.372
     - +0.286
   * - pat0
     - 0.645
     - 0.358
     - 0.067
     - 0.515
     - +0.473

Every lead fell short of release 1.0's at sign-off, though the band read's
own setup held (band0 +0.114 ns against +0.135 ns).

What failed and why
-------------------

Sign-off's slack group failed on hold in every mode and corner: 15 to 20
endpoints, worst -0.213 ns at the slow corner, from render lane 0's write
data registers to band2's ``A_DIN`` (``lane_wdata[48]`` to
``u_band2.u_sram/A_DIN[48]``). Band2's clock came late: its tap stands
beside its branch's driver and drives the long wire to the macro, and the
routed slew at the pin was 0.46 ns, so the repair's first round buffered
it. The repair
places a far buffer at the sink's instance location, which for a macro is
its origin, 580 um from the clock pin, so the pin stayed over 0.18 ns and
each later round added another buffer in front of it. Its lead fell from
0.805 ns at the tree stage to 0.050 ns, and the lane registers, tapped
early with their gate, launched the write data before band2's clock.

The same long tap wires left ten of the eleven macros' clock pins over the
repair's threshold in round 1 (0.18 to 0.47 ns), which is where the tree
stage and sign-off part for the macros: the tree stage leaves macro pins
out of its far buffers, so that a buffer does not undo a tap's lead.

Fixes since, not yet built: the repair's far buffers stand at their
sinks' pins (``flow/clock_cell_buffers.tcl``). A macro's tap needs a short
wire to its pins, without costing its branch the load of a long stub, so
the taps are to be fed from a trunk of their own (open).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r35
     - r39
   * - setup, func and bist, slow / typical / fast (ns)
     - +0.0097 / +0.620 / +0.969
     - +0.114 / +0.866 / +1.166
   * - setup, shift (ns)
     - +7.192 / +7.754 / +8.089
     - +7.201 / +7.685 / +7.752
   * - hold, slow / typical / fast (ns)
     - +0.170 / +0.067 / +0.015
     - -0.213 / -0.111 / -0.074
   * - clock skew, port skew (ns); clock slew (ps, typical)
     - 1.508, 0.948; 138.2
     - 0.951, 0.622; 97.0
   * - DRC markers; LVS; antenna
     - 0; 25 of 25; pass
     - 0; 25 of 25; pass
   * - IR drop, VDD
     - 0.83%
     - 0.43% (5.11 mV)
   * - placed cells, cell area (um2), wire (um)
     - 50,172, 832,394, 4,423,253
     - 48,662, 777,160, 4,174,607

The record check failed on cell_area_um2 (7.7716e+05 against 8.3239e+05),
hold_slack_ns, power_mw (43.976 against 61.848) and wire_length_um
(4.1746e+06 against 4.4232e+06). Global route had no overflow (568,560 of
3,517,502 resources, 5,067,352 um) and ended at +0.030 ns. The BIST load's
activity, built beside sign-off on CPUs 8 to 13, was ready before sign-off
ended (ACTIVITY PASS). The own checks passed: scan shift (chains of
1,343, 1,344, 1,344 and 1,344 flops), four-state simulation, em-check at
the workload (worst Metal1 piece at 27.6%, against 93.6% on r35) and the
top-layer check. The BIST load passed at every corner (estimates, abstract
SRAM views): VDD drop 17.11, 19.23 and 22.58 mV and VSS 14.26, 16.19 and
18.95 mV at the slow, typical and fast corners (limit 36 mV), worst Metal1
piece at 50.4% (fast), 117 to 192 mW. The floorplan and flow checks passed.
``make clock-report`` gave the figures above, and ``make views`` wrote
every view, with view-check passing at every corner. Sign-off's verdict
came 2 h 21 min after the start, and the whole ``make signoff`` took
2 h 36 min (155 min 37 s), ending with exit status 2 because sign-off
failed.

Picture
-------

``doc/clock_tree_r39.png`` (``scripts/clock_tree_picture.py``): the clock
nets of the routed chip as stars from driver to sinks, 359 mm in all. The
long green lines are the macro taps, and the short ones to the macros'
lower corners the repair's buffers, placed by the macros' origins.
