r33: r32 after one repair round with the fixes of d1c5f6c and 6c836c5
=====================================================================

r32's build folder (runs/r32_clean_checkout.rst), with the clone moved to
``960215d`` (which holds ``d1c5f6c`` and ``6c836c5``) and then
``make eco`` and ``make signoff`` at 8 threads (CPUs 0 to 7), from
15:00 UTC. ``make eco`` ran one repair round on r32's routed database
(``flow/eco_route.tcl``), then the fill stage with the pad straps, the GDS
and the seal; the round ended "clean", so no further round ran.

A clean build of ``960215d`` would not be this database: its repair rounds
would run the new steps from round 1 on, after the same tree. Every stage
before the repair is that of ``e365147`` (and ``960215d``, which changes
none of their inputs).

The round
---------

* 8 clock gate and multiplexer buffers moved back beside their gates, from
  29 to 804 um away (gray3's and the HCLK multiplexer's 804 um, band0's
  400 um, band1's 375 um, gray2's 327 um).
* pat1's ``A_DOUT[53]`` got a ``sg13g2_buf_8`` at the pin.
* 108 nets routed again, no overflow, no detoured net; the round's own
  extraction read setup +0.112 ns, hold misses 0 (the video registers' -2.79
  ns under the merged constraints aside), no slew, capacitance or clock pin
  over its limit.
* Pad straps: 24 and 32 VDD straps extended, 35 and 34 VSS jumpers (south,
  north), each jumper keeping 1.64 um from every TopMetal1 shape.

Sign-off of 960215d on it
-------------------------

**SIGNOFF FAIL**, 28 groups passed; failed record only (excepted_endpoints
852 against r26's 824 in runs/signoff.csv); open mutants and routing
(their pending rows). Every check that judges the chip passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, slow / typical / fast
     - func and bist +0.0097 / +0.620 / +0.969 ns (LVALID's output budget;
       +0.126 ns between registers at the slow corner); shift +7.188 /
       +7.752 / +8.088 ns
   * - hold, slow / typical / fast
     - +0.137 / +0.087 / +0.047 ns
   * - clock slew
     - 138.3 ps at the typical corner (limit 150)
   * - port skew, clock skew
     - shift port skew 0.932 ns (r32: 1.738 ns); clock skew 1.489 ns
   * - electrical
     - 28 of 28 items; the only pins over a Liberty limit are the 7 output
       pads' PAD pins at the 10 pF board load, which sign-off times from
       their delay tables
   * - DRC
     - 0 markers (3 of 3 items)
   * - LVS
     - 25 of 25 items
   * - antenna, gate-level simulation, equivalence, crossings, grid,
       placement, macros
     - pass
   * - IR drop, workload
     - VDD 0.83% (10.0 mV), VSS 0.78% (9.4 mV)
   * - power, workload
     - 61.85 mW, 36.52 mW of it in the clock network (typical corner)
   * - routing
     - rules, opens and shorts pass; top_layer fails as before (the
       'tool:' row)
   * - mutants
     - 23 of 30 (76.7%, limit 85%); control 19 of 20
   * - cells, area
     - 50,257 placed cells, 833,831 um2 of cell area (55.8%),
       4,424,153 um of wire

The record failed because runs/signoff.csv held r26's figures, and r26's
netlist put 824 endpoints under exceptions against 852 here. A second
sign-off of the same database with ``--record`` (CPUs 8 to 14, 7 threads,
16:02 to 16:50 UTC) wrote its 21 figures to runs/signoff.csv and ended
**SIGNOFF OPEN**: 28 groups passed, open mutants and routing (their
pending rows), record not compared (written).

Own checks in r33's ``make signoff``: scan shift (1,343 / 1,344 / 1,344 /
1,344 flops), four-state simulation, em-check (worst Metal1 94.4% / 93.1%,
VDD / VSS), top-layer check, floorplan and constraint checks, the clock
report and the views pass. ``make bist-load`` passes at every corner:

.. list-table::
   :header-rows: 1

   * - corner
     - total power (estimate)
     - VDD drop
     - VSS drop
     - em-check worst (Metal1)
   * - slow
     - 133.2 mW
     - 19.52 mV
     - 17.51 mV
     - 80.3 / 81.2%
   * - typical
     - 169.0 mW
     - 21.99 mV
     - 19.77 mV
     - 88.9 / 89.6%
   * - fast
     - 216.3 mW
     - 25.36 mV
     - 22.78 mV
     - 94.7 / 95.6%

The BIST activity was simulated ahead of ``make signoff`` on CPUs 8 to 13
(``make build/own/bist_load/bist.vcd BIST_LOAD_JOBS=6``) from r33's final
netlist, which ``make bist-load`` then found up to date.

Clock groups (``make clock-report``, slow corner, min / median / max,
skew in ns): CLK registers 2.259 / 2.740 / 3.620, 1.361; CLK macro pins
1.507 / 2.062 / 2.362, 0.855; HCLK 1.506 / 1.633 / 1.997, 0.491; SCLK
1.207 / 1.217 / 2.004, 0.797; in shift, CLK registers up to 3.827 (skew
1.568), HCLK on CLK 2.894 to 3.385, SCLK on CLK 3.060 to 3.827.
