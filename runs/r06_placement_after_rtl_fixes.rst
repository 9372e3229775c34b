Timing at placement after the RTL fixes
=======================================

Commit ``0fe2cb5``, built from a clean clone: ``make place`` and the flow's
``place_repair_timing`` on 6 threads, then ``scripts/report_timing.tcl`` in
each mode at the slow corner with placement parasitics, ideal clocks, scan
flops, 5% derates and 0.26 ns setup uncertainty. The figures rest on the
kit's SRAM Liberty and estimated wires; there is no clock tree or route yet.

Between r04 and this run the RTL changed in four places, each found on the
placed paths: the decode group registers its end-of-row and end-of-plane
compares and queues its skip flags (context former -6.57 ns before repair in
r04), the MQ decoder compares A and Chigh against every Qe in parallel and
selects the state byte last, the BIST collar splits its 64-bit compare over
two cycles with one expected value per collar (-1.32 ns in r04), and the lane
registers its forward select.

.. list-table::
   :header-rows: 1

   * - run
     - func WNS
     - func TNS
     - violating endpoints
     - shift WNS
     - hold WNS
   * - r04 (ba9913c)
     - -1.32 ns
     - -12.6 ns
     - not counted
     - +4.14 ns
     - +0.03 ns
   * - r06 (0fe2cb5)
     - -1.48 ns
     - -2.14 ns
     - 7
     - +4.68 ns
     - +0.02 ns

The bist mode reads the same as func. Design area after repair is
2,265,483 um2 with the macros, 52% by the flow's count.

Worst paths::

    u_core.u_pat1.u_sram/A_MEN            7.82   9.30   -1.48 (VIOLATED)
    u_core.u_pat1.u_sram/A_ADDR[4]        9.04   9.30   -0.26 (VIOLATED)
    u_core.u_pat1.u_sram/A_ADDR[1]        9.05   9.25   -0.21 (VIOLATED)
    u_core.u_decode.u_mq.cx[6]/D          8.09   8.14   -0.05 (VIOLATED)

All but the first three endpoints are within 0.05 ns. The three misses are
one path: ``u_band_ctrl.state`` decides ``render_busy``, which selects the
owner of the pattern and gray memories in ``jbd_core``; the select runs
through two fanout trees of ``sg13g2_buf_1`` and ends in an
``sg13g2_a22oi_1`` that drives the long wire to ``u_pat1`` in the north
(1.31 ns on that one gate). The fix is in the RTL: register the memory owner
one cycle ahead and drive the macro's enable, address and data pins from
registers placed at the macro. It is not done yet, so the placement target
(WNS no worse than about -0.43 ns) is missed by this one path.

A mixed working-tree run (``lanes2c``, not from a commit and not counted)
read -0.05 ns with the same RTL except the MQ change, so the memory-owner
path moves with placement by more than a nanosecond and has no margin.

Not run: clock tree, global route, the fast corner, hold repair.
