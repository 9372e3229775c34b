r48: candidate of 591d1ea (no repair clock edit; port skew failed)
==================================================================

One ``make signoff NUM_CORES=8 CPUS=0-7 BIST_LOAD_CPUS=8-13`` of
``591d1ea`` on a fresh clone with an empty build folder, from 22:44 UTC on
2026-12-26. Its flow is r46's with the registers across a macro moved to a
leaf of their own gate on their side (``d33240b``) and the global route's
incremental routes allowed to end congested (``591d1ea``;
runs/t46_far_sink_trials.rst).

Sign-off's verdict: **SIGNOFF FAIL**, 27 groups passed; failed clocks and
record (against release 1.0's figures, as a candidate's must); open mutants
and routing; not applicable frozen, rebuilt and levels. The own checks passed
(scan chains, four-state simulation, em-check at the workload with worst
Metal1 35.5%, top-layer check, floorplan and flow checks), and ``make
bist-load`` passed at every corner: VDD 17.32 / 19.47 / 22.86 mV, VSS 15.05
/ 16.88 / 19.71 mV at slow / typical / fast, worst Metal1 53.6% (fast;
estimates, abstract SRAM views). The run was stopped at 01:22 UTC on
2026-12-27, at the session's end, during ``make clock-report``; the views
and view-check did not run.

Flow
----

* Tree stage: 6 registers moved to a leaf on their side of a macro, 15 far
  buffers on 12 nets, as on trial e59.
* Global route: the incremental route after repair_design ended with
  congestion (GRT-0115, a warning now), the later ones clean; no guide was
  marked.
* Repair after routing (the repair's own extraction): round 1, setup
  -0.797 ns at its end, 2,605 nets routed again; round 2, setup +0.120 ns,
  no hold miss, clean. **No clock edit in either round**: no clock buffer
  twinned, no clock gate buffer moved, no clock pin over 0.18 ns. r39 to
  r46 had all made some (release 1.0: 12).

Sign-off
--------

Passed: lock, design, size, structure, equivalence, bench, antenna,
crossings, placement, parasitics, electrical (28 of 28), corners, slack (63
of 63), grid, exceptions, constrained, sdc, power, coverage, IR, macros,
gate-level simulation, LVS (25 of 25), RTL, DRC (0 markers) and faults.
Open: routing (the top_layer 'tool:' row, the same 26 ports with signoff
1.6d) and mutants (23 of 30). Failed: clocks, 29 of 30 items: port skew in
shift at the slow corner, 1.2134 ns (limit 1.2),
``banks[2].u_band_port.captured[28]`` at 3.721 ns against a mean of 2.508
ns, 2 of 5,385 port registers over; and record.

* Setup, func and bist, slow / typical / fast: +0.120 / +0.885 / +1.176 ns;
  shift +7.198 ns (slow). Hold +0.199 / +0.120 / +0.008 ns.
* Power 46.00 mW, clock network 20.66 mW; clock slew 70.5 ps; sign-off's
  clock skew 1.858 ns (release 1.0: 1.508); IR drop 0.43% (5.13 mV).
* Cells 50,151, area 796,632 um2, wire 4,189,583 um.

Figures read on its extraction (``scripts/clock_report.tcl`` and
``scripts/tree_power.tcl`` on sign-off's SPEF):

* CLK registers, func, slow corner: 1.984 / 2.545 / 3.934 / 1.951 ns (min /
  median / max / skew); HCLK 1.494 / 1.517 / 1.898; SCLK 1.201 / 1.209 /
  1.990. Shift: HCLK on CLK 2.219 to 2.622, SCLK on CLK 2.157 to 2.922 ns.
* Leads (release 1.0's in brackets): band0 0.960 (0.657), band1 0.996
  (0.659), band2 1.246 (0.897), band3 1.110 (0.841), ctx 0.849 (0.751),
  gray0 1.103 (0.750), gray1 1.179 (0.757), gray2 0.808 (0.570), gray3
  0.876 (0.567), pat0 1.043 (0.645), pat1 1.011 (0.751): every one met.
* Clock network without pads 20.667 mW (typical corner, by class).

The latest registers are those of r46's late branch, later still:
band2's port capture registers at 3.93 ns, the drain's at 3.81 ns, 331
CLK registers after 3.3 ns. On the path to ``captured[28]`` (sign-off's
slow SPEF, func) the report gives 0.68 ns to ``clkbuf_1_1_0`` and 0.73 ns
to ``clkbuf_6_41_0``, each the wire into the cell and the cell, where the
path's other clock stages take 0.11 to 0.29 ns: the net of
``clkbuf_0_clock_pad_net_clk_regs`` carries 0.55 pF, and
``clkbuf_4_10_0``'s has 2,374 um of wire for 935 um of half perimeter. The
branch's nets cross the band column or run down its west side, where the
channel ports enter the channels, and the router takes them round.

Picture
-------

``doc/clock_tree_r48.png`` (``scripts/clock_tree_picture.py``): the capture
delays' groups by the macros' capture registers, and the register tree's
stars that cross the band column (east) between its channels, the branch
that sets the latest registers.
