r43: second candidate of the fourth attempt (stopped after sign-off's slack)
===========================================================================

One ``make signoff NUM_CORES=8 CPUS=7-14 BIST_LOAD_CPUS=0-5`` of
``348bab8`` on a fresh clone with an empty build folder, from 15:06 UTC on
2026-12-26, beside r42 (runs/r42_candidate.rst) on CPUs 0 to 7. It takes
r42's flow with e53's capture delays (runs/t42_capture_trials.rst): lead
margin 0.35 ns, bound 2.80 ns, up to 5 rounds, groups split onto
``sg13g2_buf_4``. Its tree stage equals e53's (1,003 capture delay and split
buffers, the same leads).

The run was stopped at 16:51, after sign-off's slack group had failed and
while its DRC ran; sign-off wrote no verdict. Its extraction was complete,
and the clock report below ran on it. The commit message of ``348bab8``
says every lead was 0.34 ns or more over release 1.0's on the tree stage;
that is wrong for ctx (0.214 ns over), band2 (0.304) and band0 (0.312).

What failed
-----------

Sign-off's slack group, 57 of 63 items: hold in every mode at the typical
and fast corners, -0.032 ns and -0.071 ns, at 12 and 13 endpoints, all
scan data inputs of lanes[1]'s write address registers fed from its
operand address registers. The two groups of registers hang on the two
clock gates of lanes[1]. The post-route repair moved lanes[1]'s write gate
buffer (``clock_gate_buffer_18``) back beside its gate in each of its three
rounds (31, 21 and 21 um away; its limit was 20 um), and the legalizer put
it 21 um away each time. Each move took the gated branch's wires away, so
each round read hold with that branch unrouted (0 misses at the start of
rounds 2 and 3) and after routing with it (12 and 14 misses at their ends).
The third round gained nothing, and the stage went on with 14 misses.

Round figures (the repair's own extraction): before round 1 setup
-0.221 ns, 241 hold misses; round 1 -2.605 ns (the video registers' data
under the flow's merged constraints), 12 misses; round 2 +0.120 ns, 12
misses; round 3 +0.039 ns, 14 misses, no gain. Round 1 also added 2
clock buffers for 2 lane branch nets with sinks over 0.18 ns.

Slack, electrical (28 of 28), antenna, equivalence, crossings, bench,
coverage, grid, power, parasitics, corners, constraints, clocks and
exceptions had passed when it was stopped.

Leads at sign-off
-----------------

Every macro met release 1.0's lead (ns, release 1.0's in brackets): band0
0.913 (0.657), band1 0.916 (0.659), band2 0.987 (0.897), band3 0.965
(0.841), ctx 0.815 (0.751), gray0 0.995 (0.750), gray1 1.044 (0.757),
gray2 0.892 (0.570), gray3 0.880 (0.567), pat0 1.030 (0.645), pat1 0.999
(0.751). From the tree stage, band2's and band3's leads fell by 0.21 ns,
gray2's and gray3's by 0.02 to 0.03 ns, ctx's by 0.15 ns.

Clock groups (func, slow, min / median / max / skew, ns): CLK registers
2.002 / 2.340 / 3.499 / 1.497, the drain's registers latest as on r42; CLK
macro pins 1.095 / 1.528 / 1.661 / 0.566; HCLK 1.498 / 1.518 / 1.922 /
0.424; SCLK 1.209 / 1.219 / 2.001 / 0.792; DOTCLK_DIV 3.795. Shift: CLK
2.002 to 3.499, HCLK on CLK 2.252 to 2.676, SCLK on CLK 2.184 to 2.951.

What follows
------------

The third candidate of the attempt, r44 (``c7c1553``), keeps these
settings, moves a clock gate buffer back only beyond 40 um, and puts each
capture group's first delay beside the group's old driver (r42's drain
tail, runs/r42_candidate.rst).
