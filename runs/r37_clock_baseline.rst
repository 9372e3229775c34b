r37: clock network of release 1.0, measured
===========================================

A measurement, not a build. It reads r35's databases (the release build of
``0e27ae1``, runs/r35_release.rst) at two stages: the tree stage
(``4_cts.odb``, the flow's placement estimate) and the final chip
(``6_final.odb`` with sign-off's extraction). Each later tree is judged
against these figures.

Power by class
--------------

``scripts/tree_power.tcl`` groups the clock network as sign-off does (every
cell with a clock on an output, clock pads apart) and splits it by class. On
the final chip with sign-off's typical extraction and the activity of
sign-off's workload run, its total is sign-off's clock group exactly
(36.513 mW). The tree stage's placement estimate reads 35.44 mW.

.. list-table:: Clock network of r35, typical corner, workload activity (mW)
   :header-rows: 1

   * - class
     - cells
     - internal
     - switching
     - total
   * - leaf buffers (all ``sg13g2_buf_16``)
     - 808
     - 13.550
     - 7.143
     - 20.695
   * - branch buffers and repeaters (all ``sg13g2_buf_16``)
     - 665
     - 5.018
     - 6.598
     - 11.617
   * - dummy loads (inverters and buffers, 1 to 16)
     - 680
     - 2.781
     - 0.000
     - 2.781
   * - wire repeaters of the tree builder (``sg13g2_buf_16``)
     - 20
     - 0.351
     - 0.791
     - 1.142
   * - post-route clock buffers (``clock_far_buffer_*``, ``sg13g2_buf_8``)
     - 26
     - 0.153
     - 0.058
     - 0.211
   * - clock gates, multiplexers and their buffers
     - 40
     - 0.041
     - 0.014
     - 0.056
   * - DOTCLK buffer and divider inverters
     - 9
     - 0.002
     - 0.009
     - 0.012
   * - clock network (sign-off's clock group)
     - 2,248
     - 21.896
     - 14.613
     - 36.513

The switching column is the power of the nets that each class drives (wire
and input pins). The registers' own internal power, mostly at their clock
pins, is another 21.08 mW, which sign-off counts outside the clock group. The gated branches draw little because their
gates are mostly closed in the workload, so the ungated register tree
carries the power: 1,473 ``sg13g2_buf_16`` of 17.0 fF input each, about 6.7
registers of 2.9 fF per leaf.

Insertion delay at the tree stage and at sign-off
-------------------------------------------------

``make clock-report`` on the final chip and ``scripts/clock_report.tcl``
with ``SPEF=placement`` on the tree stage, func mode, slow corner (ns):

.. list-table::
   :header-rows: 1

   * - group
     - tree stage min / median / max / skew
     - sign-off min / median / max / skew
   * - CLK registers (5,187)
     - 2.543 / 3.139 / 4.489 / 1.945
     - 2.258 / 2.738 / 3.647 / 1.389
   * - CLK macro pins (12)
     - 1.789 / 2.271 / 3.137 / 1.348
     - 1.506 / 2.051 / 2.368 / 0.861
   * - HCLK registers (159)
     - 2.168 / 2.315 / 2.524 / 0.356
     - 1.581 / 1.694 / 2.069 / 0.488
   * - SCLK registers (39)
     - 1.460 / 1.473 / 2.278 / 0.818
     - 1.207 / 1.217 / 2.004 / 0.797

The tree stage reads the late registers 0.84 ns later than sign-off does.
Most of that is wire: the flow's clock wire estimate is 2.49 ohm/um, while
sign-off's extraction gives r35's root branch (``clknet_1_1_1_clk``, 2.25 mm
across its pins) 2,353 ohm in all, about 1 ohm/um. A tree with long clock nets reads
worse at the tree stage than it will be.

Macro lead
----------

For each macro port: CLK's late arrival at its clock pin, the earliest at
the registers that capture its read data, and the lead between them
(``MACRO_ROWS`` of ``scripts/clock_report.tcl``), with the worst setup slack
from the macro's outputs. Sign-off extraction, func mode (ns):

.. list-table::
   :header-rows: 1

   * - macro port
     - lead, slow
     - setup from outputs, slow
     - lead, fast
   * - band0 A / band1 A
     - 0.657 / 0.659
     - 0.135 / 0.406
     - 0.262 / 0.263
   * - band2 A / band3 A
     - 0.897 / 0.841
     - 1.800 / 1.798
     - 0.319 / 0.308
   * - ctx A / ctx B
     - 0.751 / 1.011
     - 3.082 / 3.385
     - 0.323 / 0.442
   * - gray0 A / gray1 A
     - 0.750 / 0.757
     - 0.224 / 1.802
     - 0.317 / 0.324
   * - gray2 A / gray3 A
     - 0.570 / 0.567
     - 1.620 / 1.620
     - 0.197 / 0.196
   * - pat0 A / pat1 A
     - 0.645 / 0.751
     - 1.067 / 1.621
     - 0.270 / 0.326

At the tree stage the leads of band0 and band1 read 0.347 and 0.284. The
same macros' address and enable inputs bound the lead from the other side:
their launch registers sit on the same tree, so every picosecond of lead is
taken from the address setup.

Video window
------------

LVALID's setup at its pin is +0.010 ns at sign-off (slow) and -0.196 ns at
the tree stage, where the flow's placement estimate and the mode
constraints are used; VDO +0.086 and -0.203.

Post-route clock edits of r35
-----------------------------

.. list-table::
   :header-rows: 1

   * - round
     - twinned clock buffers
     - gate buffers moved back
     - buffers for clock pins over 0.18 ns
   * - 1
     - 2
     - 8
     - 25 on 17 nets
   * - 2
     - 0
     - 1 (gray2, 34 um)
     - 1
   * - 3
     - 0
     - 1 (gray2, 34 um)
     - 0
