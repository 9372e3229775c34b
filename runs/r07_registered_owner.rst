Placement with the memory owner registered
==========================================

Commit ``9351003``: ``make synth floorplan place`` and the flow's
``place_repair_timing`` on 6 threads, then ``scripts/report_timing.tcl`` in
each mode at the slow corner with placement parasitics, ideal clocks, scan
flops, 5% derates and 0.26 ns setup uncertainty, as in r06.

In r06 the select of the pattern and gray memory owner, ``render_busy``, was
decoded from the band sequencer's state and crossed the die to eleven macro
ports (-1.48 ns at ``u_pat1`` A_MEN). It now leaves a register in the band
sequencer, set on the edge that takes a region command out of the idle state
and cleared on the edge that leaves the done state. An immediate assertion
in ``jbd_band_ctrl`` checks in every cycle that the register equals the old
decode. With assertions on, all nine bench runs pass; a copy that clears the
register one state early fails the assertion in the workload run.

.. list-table::
   :header-rows: 1

   * - run
     - func WNS
     - func TNS
     - violating endpoints
     - shift WNS
     - hold WNS
     - cell area
   * - r06 (0fe2cb5)
     - -1.48 ns
     - -2.14 ns
     - 7
     - +4.68 ns
     - +0.02 ns
     - 668,192 um2
   * - r07 (9351003)
     - -0.05 ns
     - -0.06 ns
     - 3
     - +4.64 ns
     - +0.02 ns
     - 668,481 um2

The bist mode reads the same as func. The three remaining endpoints are
within 0.05 ns::

    u_core.u_render.u_pattern_fetch.queue_head[106]/D    8.03   8.08  -0.05
    u_core.u_render.u_pattern_fetch.queue_head[168]/D    8.05   8.06  -0.01
    u_core.u_decode.u_context.u_row1.queue_bits[17]/D    8.08   8.09   0.00

They end on the pattern fetch queue, whose shift enable fans out through four
``sg13g2_buf_1`` in series (0.5 ns each), which the tree stage's repair
resizes. The placement target (WNS no worse than about -0.43 ns) is met.

Not run in this record: clock tree, routing, the fast corner.
