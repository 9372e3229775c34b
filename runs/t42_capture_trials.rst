t42: capture delay margins for the fourth attempt
=================================================

Trials of the capture delays' margin and bound on the tree stage, on
2026-12-26, after r41 (runs/r41_candidate.rst). e53 and e54 ran from r35's
placement in the experiment clone at 4 threads (``flow/`` of ``6531743``
with the variables below on the make line), through the tree stage, the
tree report (``make tree-report``, placement estimate, slow corner) and
global route. r42's row is the tree stage of the candidate build of
``6531743`` itself (its placement equals r35's: the same macro pins'
arrivals to the picosecond). Leads are the macros' clock pins' lead over
their earliest capture register, in ns; release 1.0's are in the first
column.

.. list-table:: Leads on the tree stage (ns, slow corner)
   :header-rows: 1

   * - macro
     - release 1.0
     - e51 (0.05, 2.48, 3 rounds)
     - r42 (0.25, 2.75, 3)
     - e54 (0.30, 2.75, 5)
     - e53 (0.35, 2.80, 5)
   * - band0
     - 0.657
     - 0.708
     - 0.911
     - 0.941
     - 0.969
   * - band1
     - 0.659
     - 0.751
     - 0.930
     - 0.945
     - 0.964
   * - band2
     - 0.897
     - 0.933
     - 1.006
     - 1.156
     - 1.201
   * - band3
     - 0.841
     - 0.889
     - 1.008
     - 1.155
     - 1.179
   * - ctx
     - 0.751
     - 0.951
     - 0.965
     - 0.965
     - 0.965
   * - gray0
     - 0.750
     - 0.678
     - 0.949
     - 0.935
     - 1.020
   * - gray1
     - 0.757
     - 0.678
     - 0.888
     - 0.961
     - 1.019
   * - gray2
     - 0.570
     - 0.657
     - 0.863
     - 0.892
     - 0.916
   * - gray3
     - 0.567
     - 0.649
     - 0.844
     - 0.892
     - 0.909
   * - pat0
     - 0.645
     - 1.223
     - 1.223
     - 1.223
     - 1.223
   * - pat1
     - 0.751
     - 1.217
     - 1.217
     - 1.217
     - 1.217

.. list-table:: Tree stage, CLK registers (func, slow corner) and clock network estimate (typical, r35's workload activity)
   :header-rows: 1

   * - trial
     - capture delay and split buffers
     - CLK min / median / max / skew (ns)
     - clock network without pads (mW)
   * - e51
     - 146 (split on the leaf's own ``sg13g2_buf_8``)
     - 2.088 / 2.306 / 2.548 / 0.460
     - 18.87
   * - r42
     - 861 (543 delay, 318 split on ``sg13g2_buf_8``)
     - 2.088 / 2.315 / 2.795 / 0.707
     - 21.31
   * - e54
     - 876 (553 delay, 323 split on ``sg13g2_buf_4``)
     - 2.088 / 2.315 / 2.793 / 0.705
     - 20.47
   * - e53
     - 1,003 (680 delay, 323 split on ``sg13g2_buf_4``)
     - 2.088 / 2.315 / 2.818 / 0.730
     - 20.70

The variables are ``CLOCK_LEAD_MARGIN``, the upper bound of
``CLOCK_WINDOW``, and ``CLOCK_CAPTURE_ROUNDS``; e53 and e54 also set
``CLOCK_CAPTURE_SPLIT=sg13g2_buf_4``. r41's tree stage (e45) read 17.86 mW
and its sign-off extraction 18.44 mW for the same classes.

What was learnt
---------------

- The margin has to cover the leads' fall from the tree stage to sign-off.
  On r41 (e45 against its sign-off) band2's and band3's leads fell by
  0.29 ns, gray2's and gray3's by 0.22 ns, pat0's and pat1's by 0.18 to
  0.19 ns, ctx's by 0.09 ns, gray0's and gray1's by 0.01 and 0.04 ns, and
  band0's and band1's rose by 0.10 and 0.14 ns. The falls come from the
  chains' last wires, which the router took round the channels: band2's
  and band3's 1,796 um of wire for 531 um between its ends, gray2's and
  gray3's 1,545 um for 565 um (r41's routed database).
- Taking those falls as they were, e53 leaves every macro at or over
  release 1.0's lead after routing, band2 by the least (1.201 - 0.29 =
  0.91 against 0.897 ns). e54 leaves band2 about 0.03 ns short, and r42's
  settings band2 and band3 0.18 and 0.12 ns short. This is an estimate from
  one routed chip; the routes of another build can differ.
- gray0's and gray1's 21 earliest capture registers each (``gray_word``,
  from 2.33 ns on e51) launch none of the macros' inputs. On e51 one step of 0.16 ns
  would have put them over the bound of 2.48 ns, so they took none. With
  a bound of 2.75 or 2.80 ns they take their delays.
- ctx's capture registers took no delay on any trial (earliest 2.288 ns),
  and its lead stays 0.214 ns over release 1.0's on the tree stage.
- Splitting the groups onto ``sg13g2_buf_4`` instead of the leaf's
  ``sg13g2_buf_8`` saved 0.75 mW of the estimate for the same groups.
- Global route of e53, with the stage repairing setup only: the stage
  ended at -0.401 ns (band0's inputs, -0.402 ns in the report), and
  the report read the CLK registers at 2.296 / 2.647 / 4.888 ns. The
  global router's estimate reads the clock late and unevenly (0.55 ns late
  on r39 on average), and its largest arrival follows which branch the
  router takes round a macro; band0's inputs read -0.093 ns on e53's tree
  stage, where r41's sign-off read the same kind of path (the pattern
  fetch's queue count to band0's address) at +0.68 ns.
- The candidate of the fourth attempt, r43, takes e53's settings
  (``348bab8``).

After r42, r43 and r44
----------------------

Three more trials on the tree stage, the same way (runs/r42_candidate.rst
to runs/r44_candidate.rst for the routed builds):

.. list-table:: Tree stage (slow corner): leads (ns) and CLK registers; clock network estimate (mW)
   :header-rows: 1

   * - trial
     - band0, band2, band3, gray0, gray2, ctx
     - CLK min / median / max
     - capture buffers
     - clock network
   * - e55 (``c7c1553``: first delay beside the old driver; r44's tree stage)
     - 0.989, 1.203, 1.178, 0.980, 0.910, 0.951
     - 2.088 / 2.314 / 2.827
     - 995
     - 20.74
   * - e56 (groups fed from the old driver's output, bound 2.80 ns)
     - 0.839, 1.050, 1.051, 1.016, 0.927, 0.967
     - 2.088 / 2.311 / 2.799
     - 786
     - 19.74
   * - e57 (the same, bound 2.95 ns)
     - 1.015, 1.253, 1.195, 1.130, 0.927, 0.967
     - 2.088 / 2.311 / 2.962
     - 921
     - 19.92

- r44 showed what the tree stage did not: with the first delay beside the
  old driver, a ``sg13g2_buf_2`` drove the wire to its group, and the
  registers behind such groups came up to 4.171 ns at sign-off.
- Fed from the old driver's output net, a new group keeps the old driver
  in its path, so its first step is about 0.32 ns (split and delay), and
  the bound check counts two steps for it. At 2.80 ns that held band2 at
  1.050 ns on the tree stage, 0.06 ns under release 1.0's lead plus r43's
  fall from the tree stage to sign-off (0.21 ns); at 2.95 ns (e57) band2
  and band3 are at 1.253 and 1.195 ns. e57's settings are the current
  commit's; no routed build has run them.
