r45: candidate of 9c7c082, the flow of 5ef05f3 (stopped after the clocks failed)
================================================================================

One ``make signoff NUM_CORES=8 CPUS=0-7 BIST_LOAD_CPUS=8-13`` of ``9c7c082``
on a fresh clone with an empty build folder, from 19:39 UTC on 2026-12-26.
Its flow is that of ``5ef05f3`` (capture groups fed from their old leaf's
output net, first delay beside the group, bound 2.95 ns); the later commits
changed only documents. A second clone of the same commit, started at
19:40 on CPUs 8 to 14, was stopped after four minutes, in placement, to
free its CPUs for r46 (runs/r46_candidate.rst); it decided nothing.

The run was stopped at 21:27, during sign-off's DRC, after sign-off's
clocks group had failed: it could not be released, and its CPUs went to
r47. Sign-off wrote no verdict.

Tree stage
----------

The tree stage equals trial e57's (runs/t42_capture_trials.rst) to the last
digit, at 8 threads where e57 ran at 4: CLK registers 2.088 / 2.311 / 2.962
/ 0.874 ns (min / median / max / skew, func, slow corner, placement
estimate), shift 2.088 to 3.024 ns; leads band0 1.015, band1 1.015, band2
1.253, band3 1.195, ctx 0.967, gray0 1.130, gray1 1.142, gray2 0.927, gray3
0.984, pat0 1.223, pat1 1.217 ns; clock network estimate 19.92 mW
(``make tree-report`` on its ``4_cts.odb``, the workload activity of r35).

Repair after routing
--------------------

Round 1 (the repair's own extraction): 5 clock buffers for 3 lane leaf
nets with sinks over 0.18 ns, the same three nets as on r42 and r44
(lanes[0]'s write and operand gates, lanes[1]'s write gate; the pins read
0.19 to 0.48 ns), setup -2.405 ns at the end of the round, 1,225 nets
routed again. Round 2: setup +0.102 ns, no hold miss, clean, no clock
edit. No clock gate buffer was moved.

What failed
-----------

Sign-off's clocks group, 29 of 30 items: port skew in shift at the slow
corner, 1.334 ns (limit 1.2): ``u_core.u_collar_band2.captured[1]`` and
three more of band2's collar capture registers at 3.623 ns against a
mean of 2.289 ns. Read on the final database with sign-off's slow SPEF
(``report_checks -format full_clock_expanded``, shift constraints): the
leaf buffer ``clkbuf_4_0__f_clock_gate_net_2`` (``sg13g2_buf_8`` at 1731,
1202 um, just above band2) drives one load, the group's first capture
delay at 1616, 1140 um (west of band2), 183 um of half perimeter, in
2,703 um of routed wire (0.53 pF): the global route took it east to
x = 2470 um, north over band3 on Metal5 and back down the west side of the
band column. The delay's input arrives 0.96 ns after the leaf's output.
On r46, with a tree that differs by 8 far buffers, the same net was routed
in 439 um. Such a detour is the router's choice under congestion, not a
wire that crosses a macro: the L-shaped path west along y = 1202 um and
down is clear of band2.

Passed before the stop: lock, design, size, structure, equivalence, bench,
crossings, antenna, placement, coverage, grid, parasitics, electrical (28
of 28), slack (63 of 63), corners, constrained, exceptions, sdc, power,
macros, IR, gate-level simulation, LVS (25 of 25) and RTL. Open: routing
(the top_layer 'tool:' row, 26 ports as before, signoff 1.6d) and mutants
(23 of 30). DRC, the own checks, the BIST load and the views did not run.
