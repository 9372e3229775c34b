Repair trial on the candidate's routed database (r29)
====================================================

r29 is a copy of r26's routed database (runs/r26_candidate.rst) with the
post-route repair of this round run on it, one round a session, at 8
threads: ``flow/eco_route.tcl`` of ``65f5766`` for round 1 (``make
eco-route``), of ``d5160e8`` for round 2 (``make route-rounds``), and of
``c3ebf7c`` for round 3, then fill, GDS and the sealed GDS (ORFS's finish
steps and ``scripts/finish_gds.py`` by hand, since the copy's floorplan
stages were older than ``040259b``'s ``flow/rows.tcl`` and ``make`` would have
rebuilt them). A first copy, r28, rebuilt from synthesis because its SRAM
views were written again, and was stopped.

.. list-table::
   :header-rows: 1

   * - round
     - what it added
     - nets routed again
     - repair's extraction, before / after (ns)
   * - 1
     - 3 far-sink clock buffers (the 3 host FIFO pins), 4 macro input buffers
       (band2's ``A_ADDR[6]`` at 0.617 ns and ``A_ADDR[7]``, gray2's
       ``A_BM[45]`` and ``A_BIST_EN``)
     - 37
     - -0.059 / -0.004
   * - 2
     - 3 macro input buffers (0.54 to 0.58 ns); the weak-stage search found no
       failing endpoint, since the path stood at +0.009 ns
     - 21
     - +0.009 / -0.059, no gain
   * - 3
     - 7 weak stages buffered (the path's three ``sg13g2_nand3_1`` and its
       ``sg13g2_nor2_2`` among them; the kit has no stronger size of
       either); 3 cells moved out of the row pieces beside the cut at
       band1, band2 and gray1
     - 65
     - -0.059 / +0.112, clean

Round 2 shows why the weak-stage step looks at paths within the setup
margin and runs ahead of ``repair_timing``: after its pin swaps the timer
read the path from stale parasitics (+0.102 ns in the session of round 1),
and the round's reroute left it at -0.059 ns.

Sign-off
--------

The full sign-off of r29 at ``9be88fd`` (8 threads, whose pending list
still held r26's rows): **SIGNOFF FAIL**, 25 groups passed; the failed
groups are the DRC's TM1.b markers and the pending rows of setup, clock
slew, input slew and NW.b1, under which nothing failed any more. Open:
mutants and the top_layer 'tool:' row. The record passed, within 2% of
r26's figures.

.. list-table::
   :header-rows: 1

   * - item
     - r26
     - r29
   * - setup, slow / typical / fast, func and bist (ns)
     - -0.067 / met / met
     - +0.090 / +0.673 / +1.003
   * - setup, shift (ns)
     - met
     - +7.168 / +7.739 / +7.905
   * - hold, slow / typical / fast (ns)
     - worst +0.041
     - +0.113 / +0.041 / +0.025
   * - clock pin slew, typical corner
     - 356 ps on 3 pins
     - within 150 ps
   * - SRAM input slew
     - 0.617 ns at band2's ``A_ADDR[6]``
     - within the limits
   * - DRC
     - NW.b1 1, TM1.b 3
     - TM1.b 3 (r26's floorplan)
   * - LVS, antenna, grid, IR drop, gate-level simulation
     - pass
     - pass

The TM1.b markers come from the cut rows of r26's floorplan, which
``040259b`` no longer cuts (runs/r26_candidate.rst). A clean build of the
current commit has not been made.
