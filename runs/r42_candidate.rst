r42: first candidate of the fourth attempt
==========================================

One ``make signoff NUM_CORES=8 CPUS=0-7 BIST_LOAD_CPUS=8-13`` of
``6531743`` on a fresh clone with an empty build folder, from 14:35 to
17:06 UTC on 2026-12-26 (2 h 31 min, exit 2 on sign-off's FAIL). From
15:06 r43 ran beside it on CPUs 7 to 14, so its BIST load shared CPUs 8
to 13. Against r41 (``bc3f0f4``,
runs/r41_candidate.rst) it changes three things:

- global route repairs setup only, since the global router's estimate
  reads the clock late and unevenly, and its hold repair had put 713 more
  delay cells into r41, one of them on band0's failing write data
  (``flow/global_route.tcl``);
- each buffer that a post-route repair round adds is sized for its load
  estimated from the net's half perimeter, since the round's timer has no
  parasitics for new nets (``flow/eco_route.tcl``);
- capture delays with a lead margin of 0.25 ns, a bound of 2.75 ns and 3
  rounds, splitting each group onto the leaf's own ``sg13g2_buf_8``.

Figures are sign-off's, or ``scripts/clock_report.tcl`` and
``scripts/tree_power.tcl`` on sign-off's extraction, slow corner unless
named.

Verdict
-------

Sign-off's verdict: SIGNOFF FAIL with 28 groups passed. Failed: record
only, as expected for a candidate (cell area 782,344 um2, power 47.358 mW
and wire length 4,179,457 um moved from release 1.0's). Open, as on
release 1.0: mutants (23 of 30) and routing (the top_layer 'tool:' row,
signoff 1.6d, the same 26 ports on the pads' TopMetal2). Slack, electrical,
DRC, LVS, antenna, IR, power, gate-level simulation, equivalence and
crossings passed. After sign-off: scan shift, four-state simulation,
em-check, the BIST load at all three corners, views and view-check at
every corner passed.

It is not released: band2's and band3's leads fall short of release 1.0's,
the clock network is 0.009 mW over its target, and CLK's skew at the
registers (1.556 ns) is worse than release 1.0's (1.389 ns).

Timing
------

- Setup, func and bist: +0.095 / +0.867 / +1.167 ns (slow / typical /
  fast); shift +7.169 / +7.643 / +7.712 ns. r41: -1.052 ns at the slow
  corner.
- Hold, every mode: +0.146 / +0.083 / +0.021 ns.
- Sign-off's clock skew 1.481 ns (release 1.0: 1.508), port skew 1.179 ns
  (limit 1.2), clock slew 79.3 ps.

.. list-table:: Macro leads at sign-off (ns); release 1.0's in brackets
   :header-rows: 1

   * - macro
     - r42
     - r41
   * - band0 (0.657)
     - 0.937
     - 0.583
   * - band1 (0.659)
     - 0.934
     - 0.698
   * - band2 (0.897)
     - 0.792, short
     - 0.284
   * - band3 (0.841)
     - 0.824, short
     - 0.338
   * - ctx (0.751)
     - 0.837
     - 0.818
   * - gray0 (0.750)
     - 0.946
     - 0.533
   * - gray1 (0.757)
     - 0.873
     - 0.392
   * - gray2 (0.570)
     - 0.808
     - 0.414
   * - gray3 (0.567)
     - 0.794
     - 0.405
   * - pat0 (0.645)
     - 0.994
     - 1.014
   * - pat1 (0.751)
     - 1.007
     - 0.994

On the tree stage band2's and band3's leads were 1.006 and 1.008 ns; their
chain reached the pins 0.236 ns later at sign-off (1.671 against
1.435 ns), as on r41.

Clock groups (min / median / max / skew, ns):

- CLK registers, func, slow: 2.003 / 2.240 / 3.559 / 1.556. The latest are
  the drain's (``shift_word``, ``read_bank``): their clock passes
  ``clkbuf_4_10_0`` (2,308 um of wire for a half perimeter of 946 um, from
  band2's and band3's channel to band0's and band1's), ``clkbuf_6_41_0``
  (934 um for 656 um, with a capture delay of band2's channel,
  ``clock_capture_delay_126``, hung on it across band2) and
  ``clkbuf_7_83__f`` (2,662 um for 510 um, to two leaves west of band2).
- CLK macro pins 1.091 / 1.514 / 1.671 / 0.580; HCLK 1.545 / 1.563 / 1.953
  / 0.408; SCLK 1.204 / 1.212 / 1.993 / 0.789; DOTCLK_DIV 3.982.
- Shift: CLK 2.003 to 3.559; HCLK on CLK 2.290 to 2.698; SCLK on CLK 2.177
  to 2.938.
- Fast corner, CLK registers: 0.855 / 0.958 / 1.828 / 0.974.

Post-route repair
-----------------

``eco_route`` lines of the two rounds (the repair's own extraction):

- before round 1: setup -0.514 ns, hold -1.318 ns, 130 hold misses (9
  under -0.3 ns); the round added 249 hold delay cells and sized 4 new
  ``sg13g2_buf_1`` up (to ``sg13g2_buf_4`` and ``sg13g2_buf_8``), and its
  own estimate read setup at +0.108 ns;
- round 1: setup -1.036 ns, 1 hold miss (3 under -0.3 ns, the video
  registers under the flow's merged constraints); 997 nets routed again;
  5 clock buffers for 3 lane branch nets with sinks over 0.18 ns;
- round 2: weak stages buffered after 6 delay cells among them; setup
  +0.095 ns, 0 hold misses, clean; no clock edit.

The delay cells that repair_timing adds stand at their driver and drive
the whole wire, which the round's timer cannot see; round 2 took that back
on this build.

Power and grid
--------------

- Total 47.36 mW (target 50). Clock network 22.009 mW (sign-off's clock
  group; target 22, missed by 0.009 mW); by class (``tree_power``, the
  same extraction, 22.012 mW): leaf buffers 802, 9.91 mW; branch buffers
  597, 7.45 mW; capture delays 543, 1.21 mW; capture splits 318, 1.98 mW;
  taps and root 39, 1.30 mW; far register buffers 16, 0.06 mW; gates,
  multiplexers and their buffers 0.05 mW.
- IR drop at the workload 0.44% (5.31 mV). BIST load: VDD 17.53 / 19.70 /
  23.11 mV, VSS 15.27 / 17.15 / 20.00 mV (slow / typical / fast, limit
  36 mV), worst Metal1 piece 48.2% (fast); estimates on abstract SRAM
  views.
- DRC 0 markers, LVS 25 of 25, antenna pass. Cells 49,031, area
  782,344 um2.
