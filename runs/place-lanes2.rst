First placement of the full chip
================================

Run ``place-lanes2`` took the two-lane synthesis (commit ``ba9913c``) through
the flow's floorplan, pad ring, macro placement, power grid, scan
replacement and stitching, global and detailed placement, on 8 threads. The
floorplan check of CI passed on the same database: square core of 2,086.56 um,
utilization 52.27% by the specification's definition (53.3% after placement
resizing), nothing in the keep-out, 48 pads in pad-list order, every macro in
its planned orientation 20 um from the core edge.

Timing
------

We read the slow corner in func mode with placement parasitics and ideal
clocks, before any timing repair::

    worst slack max -9.62
    tns max -3932.04
    worst slack min -0.45

.. list-table:: Worst endpoints by unit, CLK group
   :header-rows: 1

   * - unit
     - violating endpoints
     - worst slack (ns)
   * - decoder context former
     - 495
     - -6.31
   * - host FIFO read side
     - 9
     - -4.74
   * - BIST march counters
     - 28
     - -4.55
   * - grid generator
     - 300
     - -3.66
   * - segment parser
     - 118
     - -3.60
   * - Gray accumulator
     - 102
     - -3.29
   * - pattern fetch
     - 357
     - -2.62
   * - drain
     - 141
     - -2.36
   * - MQ decoder
     - 68
     - -2.10

The worst CLK path runs from the parser's decode width through about 20 gates
of compare logic into an enable that fans out to several hundred context
former registers; half of its 14.35 ns is the fanout tree of ``sg13g2_buf_1``
that ``repair_design`` builds under the fanout limit of 8. The -9.62 ns path is HDATA[0] into the SCLK-domain head of a scan chain.
Record r02 gives its cause (chains that started on flops of other clock
domains) and the fix: every chain now starts on an HCLK flop next to its
HDATA pad.

A trial ``repair_timing`` on the placed database stopped on that scan path and
repaired almost nothing (WNS -9.36 ns, TNS -1,146 ns after resizing 683
cells), so the fixes have to come from the RTL and the constraints.

Fixes that follow
-----------------

- Register the compare results and duplicate the high-fanout enables in the
  decode group (context former, parser, Gray accumulator).
- Register the memory-port selects and the FIFO read-side flags ahead of use.
- Start every scan chain on an HCLK flop by its HDATA pad (record r02).

Not run: clock tree, routing, hold repair, the bist and shift modes in full.
