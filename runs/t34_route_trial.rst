t34: the route stage and repair rounds of 882f9a7 on r32's global route
=======================================================================

A trial, not a build of record: r32's results up to global routing
(``5_1_grt.odb``, made from ``e365147``) were copied into a variant of
their own, and the route stage and the repair rounds of the current flow
ran on them (``do-5_2_route``, then the rounds of ``make route-rounds``,
8 threads, CPUs 0 to 7, 16:30 to 17:32 UTC). No input of the stages before
the route stage has changed since ``e365147``, so a clean build of the
current commit reaches the same global route, and its route stage should
repeat this one (the flow gave the same results at 7 and 8 threads in r26
and r27).

.. list-table:: Repair rounds (the repair's own extraction)
   :header-rows: 1

   * - round
     - setup
     - hold misses
     - edits
     - nets routed again
     - verdict
   * - 1
     - -0.649 ns
     - 4
     - 8 clock gate buffers back beside their gates, 1 SRAM output buffer
     - 768
     - continue
   * - 2
     - -0.507 ns
     - 0
     - gray2's clock gate buffer back again (34 um), 4 weak stages buffered
     - 76
     - continue
   * - 3
     - +0.086 ns
     - 0
     - gray2's clock gate buffer back again (34 um)
     - 16
     - clean

No round had global-route overflow or a detoured net, and no slew,
capacitance or clock pin over its limit was left (the video registers' hold
under the merged constraints, -2.85 ns, aside, as in every build).

Seen here: the detailed placer puts gray2's clock gate buffer 34 um from its
gate, so each round moves it back and routes its two nets again. The rule's
reach (20 um) is below what legalization leaves in that spot; the moves are
harmless but repeat.

Not done: fill, GDS and sign-off (the session's time), so this trial has no
verdict.
