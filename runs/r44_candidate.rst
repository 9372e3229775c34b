r44: third candidate of the fourth attempt
==========================================

One ``make signoff NUM_CORES=8 CPUS=0-7 BIST_LOAD_CPUS=8-13`` of
``c7c1553`` on a fresh clone with an empty build folder, from 16:57 UTC on
2026-12-26 to 19:17 (2 h 20 min, exit 2 on sign-off's FAIL). It takes r43's settings (runs/r43_candidate.rst), moves a
clock gate buffer back beside its gate only beyond 40 um, and puts each
new capture group's first delay beside the group's old driver instead of
beside its registers. Its tree stage equals trial e55's (995 capture delay
and split buffers). Figures are sign-off's, or ``scripts/clock_report.tcl``
and ``scripts/tree_power.tcl`` on sign-off's extraction, slow corner unless
named.

Verdict
-------

Sign-off's verdict: SIGNOFF FAIL with 27 groups passed. Failed: clocks
(port skew in shift mode, 1.649 ns against 1.2 ns, at band3's collar
capture registers, 4 of 5,385 port registers over) and record (as
expected). Open: mutants (23 of 30) and routing (the top_layer 'tool:'
row, signoff 1.6d). Slack, electrical, DRC, LVS, antenna, IR, power,
gate-level simulation, equivalence and crossings passed. After sign-off,
scan shift, four-state simulation, em-check (worst Metal1 46.3%) and the
top-layer check passed, the BIST load passed at every corner (VDD 17.61 /
19.78 / 23.19 mV, VSS 15.40 / 17.24 / 20.08 mV at slow / typical / fast,
worst Metal1 piece 50.5% at the fast corner; estimates on abstract SRAM
views), and ``make views`` wrote every view and view-check passed at every
corner.

What failed and why
-------------------

Band3's collar capture registers arrive at 3.946 ns in shift mode
(sign-off's port skew item; 4.17 ns as the late edge of a hold check on
sign-off's extraction). Their clock passes the collar's gate and its tree
(2.58 ns), then ``clock_capture_delay_151``, a ``sg13g2_buf_2`` that now
stands beside the group's old driver and drives 0.37 pF of wire to the
group's split buffer at 1.19 ns of slew (0.83 ns), and the split buffer
(0.75 ns). The same placement put other groups behind long wires: the CLK
registers run from 2.012 to 4.171 ns (skew 2.159 ns), and sign-off's clock
skew is 2.056 ns (release 1.0: 1.508 ns). Trial e56 and e57
(runs/t42_capture_trials.rst) feed each new group from its old driver's
output net instead, whose wire already reaches the group.

What held
---------

- Setup +0.110 ns (slow), hold +0.083 / +0.025 / +0.027 ns (slow /
  typical / fast), in every mode.
- Every macro's lead at or over release 1.0's (ns, release 1.0's in
  brackets): band0 0.918 (0.657), band1 0.975 (0.659), band2 1.097
  (0.897), band3 1.168 (0.841), ctx 0.804 (0.751), gray0 0.994 (0.750),
  gray1 1.019 (0.757), gray2 0.699 (0.570), gray3 0.691 (0.567), pat0
  1.046 (0.645), pat1 1.055 (0.751).
- Clock network 21.49 mW (target 22; by class: leaf buffers 9.89, branch
  buffers 7.45, capture delays 1.43 for 668, capture splits 1.25 for 327,
  taps and root 1.31 mW), total 46.83 mW (target 50).
- The repair's rounds: round 1 setup -2.095 ns (507 hold delay cells
  added), 0 hold misses, 5 clock buffers for 3 lane branch nets; round 2
  +0.110 ns, clean, no clock edit; no clock gate buffer moved.
- Clock slew 73.0 ps; IR drop 0.45% (5.40 mV); DRC 0 markers, LVS 25 of
  25, antenna pass. Cells 49,530, area 785,541 um2.

Clock groups (func, slow, min / median / max / skew, ns): CLK registers
2.012 / 2.417 / 4.171 / 2.159; CLK macro pins 1.090 / 1.548 / 1.658 /
0.568; HCLK 1.531 / 1.553 / 1.880 / 0.349; SCLK 1.204 / 1.214 / 1.993 /
0.789; DOTCLK_DIV 4.198. Shift: CLK 2.012 to 4.171, HCLK on CLK 2.297 to
2.646, SCLK on CLK 2.185 to 2.950. Fast corner, CLK registers 0.876 /
1.065 / 1.760 / 0.883.
