Clock tree: flow constraints, video registers and reset removal
===============================================================

Four tree runs on the placement of r07, each on 6 threads, judged with
``scripts/report_timing.tcl`` (``TREE=1``) one corner at a time, as sign-off
times, with placement parasitics after the tree. The last one is the clean
rebuild of commit ``c7c23b9``.

First tree (commit ``9351003``)
-------------------------------

The stage's own report, with both corners in one session, read::

    [INFO RSZ-0094] Found 2012 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 403 hold buffers.
    cts final report_wns   wns max -5.40

The worst path was a recovery check from TEST through four hold buffers into
a reset tree, and the repair loop stalled on LVALID. Timed one corner at a
time the same database read -0.36 ns at the slow corner, on LVALID, and met
every other endpoint but four within 0.31 ns. Three causes:

- The flow SDC left TEST free with a 0 ns input delay, so its reset and clock
  gate paths got hold buffers against the built tree. TEST is held by case
  analysis in every sign-off mode, so the flow now declares it a false path.
- With both corners loaded, the divided clock's latency mixes them, so the
  video window read a false miss of several nanoseconds and repair delayed
  VDO. The flow now leaves VDO and LVALID to sign-off.
- The VDO and LVALID registers stood 870 um from their pads, beside the drain
  logic, and the DOTCLK_DIV buffer 430 um away. ``flow/io_flops.tcl`` now moves
  all three beside the pads after global placement.

Second and third trees
----------------------

The shift mode then read a hold miss of -0.63 ns at the slow corner, on the
reset pins of the two reset synchronizers: the tester drives RSTn 2 ns after
CLK and the tree delays CLK at them by 3.4 ns. The mission constraints had
waived RSTn's removal in every mode. It is now waived only in func and bist,
and the flow SDC gives RSTn and the other tester inputs the 2 ns minimum
against CLK. repair_timing left the removal check alone, so
``flow/post_cts.tcl`` puts two ``sg13g2_dlygate4sd3_1`` in front of the four
reset pins::

    post_cts: reset_delay_08099 (sg13g2_dlygate4sd3_1) before the reset synchronizers
    u_core.u_clk_reset_sync.stage[0]/RESET_B    3.18    4.07    0.89 (MET)

Result
------

.. list-table::
   :header-rows: 1

   * - tree run
     - func slow setup WNS / TNS
     - func fast setup
     - func hold slow / fast
     - shift hold slow / fast
     - hold buffers
   * - first (9351003)
     - -0.36 / -0.98 ns
     - +0.68 ns
     - +0.10 / +0.05 ns
     - not read
     - 403
   * - rebuild (c7c23b9)
     - -0.10 / -0.37 ns
     - +1.21 ns
     - +0.08 / +0.05 ns
     - +0.05 / +0.05 ns
     - 26

Shift setup reads +7.06 ns at the slow corner. The slow corner's remaining
misses end at the context memory's address (-0.10 ns) and the MQ decoder's
``lps_taken`` (-0.09 ns); global route's repair comes next. The bist mode was
not timed here.
