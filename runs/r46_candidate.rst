r46: candidate of bf1f9ae (far registers by distance)
=====================================================

One ``make signoff NUM_CORES=8 CPUS=8-14 BIST_LOAD_CPUS=0-5`` of
``bf1f9ae`` on a fresh clone with an empty build folder, 19:55 to 22:36
UTC on 2026-12-26 (2 h 41 min, exit 2), beside r45 and then r47 on CPUs 0
to 7. Its flow is r45's with trial e58's rule (runs/t46_far_sink_trials.rst):
a register more than 200 um from its leaf driver gets a far buffer.

Verdict
-------

**SIGNOFF FAIL**: 28 groups passed; failed record alone (against release
1.0's figures, as a candidate's must); open mutants and routing (their
pending rows; routing's top_layer row gave the same 26 ports with signoff
1.6d); not applicable frozen, rebuilt and levels. DRC 0 markers, LVS 25 of
25, antenna pass. The own checks passed: scan chains, four-state
simulation, em-check at the workload (worst Metal1 35.6%), top-layer check
(no net above Metal5), floorplan and flow checks; ``make bist-load``
passed at every corner; the views were written and ``view-check`` passed
at every corner.

Figures (sign-off's report unless named)
----------------------------------------

* Setup, func and bist, slow / typical / fast: +0.126 / +0.862 / +1.164
  ns; shift +7.182 / +7.646 / +7.724 ns. Hold +0.191 / +0.110 / +0.019 ns.
* Clock slew 77.1 ps; port skew 0.965 ns; sign-off's clock skew 1.338 ns.
* Power at the workload 45.95 mW, clock network 20.60 mW; by class
  (``scripts/tree_power.tcl`` on sign-off's typical SPEF and activity):
  leaf buffers 10.05, branch buffers and repeaters 6.67, taps 1.25, capture
  splits 1.25, capture delays 1.15, far register buffers 0.10 mW (21
  ``sg13g2_buf_8``), clock network without pads 20.605 mW.
* IR drop 0.43% (5.15 mV). BIST load: VDD 17.32 / 19.47 / 22.85 mV, VSS
  15.12 / 16.97 / 19.79 mV at slow / typical / fast, worst Metal1 46.2%
  (estimates, abstract SRAM views).
* Cells 49,258, area 781,076 um2, wire 4,188,349 um.

Clock groups (``scripts/clock_report.tcl`` on sign-off's slow SPEF, func,
min / median / max / skew, ns): CLK registers 2.021 / 2.394 / 3.426 /
1.405; CLK macro pins 1.081 / 1.521 / 1.613 / 0.532; HCLK 1.494 / 1.514 /
1.927 / 0.433; SCLK 1.202 / 1.210 / 1.992 / 0.790; DOTCLK_DIV 3.763.
Shift: CLK 2.021 to 3.426, HCLK on CLK 2.256 to 2.688, SCLK on CLK 2.212
to 2.974. Fast corner CLK registers 0.863 / 1.056 / 1.641 / 0.778.

Leads (ns, release 1.0's in brackets), every one met: band0 0.992
(0.657), band1 1.003 (0.659), band2 1.180 (0.897), band3 1.027 (0.841),
ctx 0.802 (0.751), gray0 1.089 (0.750), gray1 1.112 (0.757), gray2 0.916
(0.570), gray3 0.951 (0.567), pat0 1.029 (0.645), pat1 1.034 (0.751).
LVALID's window +0.338 ns.

Repair: round 1 added 2 clock buffers for 2 lane leaf nets (0.19 to
0.30 ns), setup -2.584 ns at its end; round 2 +0.126 ns, clean, no clock
edit. No clock gate buffer moved.

Why it is not released
----------------------

Every sign-off group that judges the chip passed, and every 1.1 target
but two was met. The CLK registers' skew, 1.405 ns, is 0.016 ns worse
than release 1.0's 1.389 ns, and a figure worse than release 1.0's is not
released; the repair made two clock edits.

The latest registers, band2's port capture registers
(``banks[2].u_band_port.captured[24]`` to ``[28]``, 3.426 ns), hang behind
two capture delays on a branch of the register tree that zigzags across
the band column: ``clkbuf_4_10_0`` in the channel between band2 and band3
drives level-6 buffers in the channels below band1 and band2 (935 um of
half perimeter, 2,230 um routed), ``clkbuf_6_41_0`` at the west end of the
channel between band1 and band2 drives ``clkbuf_7_83`` back in the channel
above band2 (413 um, 1,702 um routed), and the two stages take 0.65 and
0.45 ns at sign-off. The capture delays were chosen on the tree stage's
estimate, which draws straight wires and bounds every register at 2.95 ns
(r46's tree report read the CLK registers' latest at 2.962 ns). r42's
latest registers came through the same two nets.

On r46's global route 16 clock nets have guides longer than twice their
half perimeter plus 200 um, 15 of them with a pin within 11 um of a
macro's upper or lower edge. A trial that moved every tree buffer 25 um
off those edges (e60, not committed) left 11 such nets on its global
route, the same long ones among them, so the rows along the edges are not
the cause on their own. Some of the long nets join points on opposite
sides of a band macro (``clkbuf_4_10_0``'s, the roots of the lanes' gated
trees), which no vertical wire may cross, since Metal4 is obstructed over
the macros and TopMetal1 carries no signal. Others (``clkbuf_6_41_0``'s,
``clkbuf_7_83``'s) have an L-shaped path clear of the macros down the band
column's west side and were still routed round; why has not been read.
