Clock tree by zones, macro pin buffers and a clean-checkout build (r19, base)
============================================================================

r17 missed setup by 0.975 ns because the register tree's branch to the gray
column arrived 2.02 ns later than the capture registers' branches
(runs/r17_worst_paths.rst). This record covers how the cause was found, the
changes of commit ``95308fa``, and the two builds made with them: r19, built
stage by stage in the working copy at 7 threads, and the release build, a
clean clone of ``95308fa`` built and judged by ``make signoff`` at 8 threads.

The cause
---------

Read from r17's tree database (buffer positions) and sign-off's setup
report: ``clkbuf_4_0_1`` stood at the core's west edge, x = 364 um;
``clkbuf_5_1_0`` at the gray column's spine, x = 1,181 um; ``clkbuf_6_3_0``
back inside channel 3 at x = 785 um; ``clkbuf_7_6_0`` on the spine again;
and the leaf in channel 1 at x = 383 um. From level 4 to the leaf the branch
ran 3,960 um across the column four times. Two rules of flow/tree_zones.tcl
did it: a buffer with sinks in one channel and others on the spine was pulled
into that channel, and a buffer outside the column (the 20 um strip at the
core's west edge counts as outside) was never moved, however far its sinks.

The rules since ``95308fa``: a buffer joins a channel only when every sink is
in it; any other buffer inside a column, and any buffer outside whose sinks
all lie in the column's channels or on its spine, moves to the spine; a
single-sink repeater outside the column stays.

Trials on r17's placement
-------------------------

The same tree (clock_tree_synthesis with the flow's arguments on r17's
placed database), then each variant of the zone moves, detailed placement
and placement parasitics; clock arrival at the 5,397 CLK register and macro
clock pins at the slow corner, in ns (scripts in the run's scratch folder,
not committed):

.. list-table::
   :header-rows: 1

   * - variant
     - median
     - 95th percentile
     - 99th percentile
     - latest
   * - no zone moves (the tree builder's own positions)
     - 3.489
     - 4.277
     - 4.432
     - 4.539
   * - zone moves of r17, repeaters every 100 um
     - 3.530
     - 4.993
     - 5.770
     - 5.899
   * - new zone moves, every 100 um
     - 3.578
     - 4.577
     - 5.039
     - 5.348
   * - new zone moves, every 200 um (``95308fa``)
     - 3.240
     - 4.237
     - 4.781
     - 4.957

The tree builder's own positions read best only because placement
parasitics take a straight wire across the macros, which the router cannot
use. The latest pins of the last row are HCLK-tree registers in the host
FIFO, whose tree starts at the HCLK multiplexer in gray channel 3 (next to
the HCLK pad); the gray leaves now arrive at about 4.05 ns.

Other changes of ``95308fa``
----------------------------

- flow/channel_ports.tcl: a buffer 6 um in front of each macro input pin
  over 250 um from its driver (r17: A_BIST_REN of band2 and band3 at 447 fF
  and 1.74 ns). r19 got 20 of them.
- flow/fanout_split.tcl: every signal driver over the kit's fanout of 8
  hands its farthest loads to a buffer, after the tree (r19: 26 buffers for
  14 drivers) and again in the post-route repair.
- flow/eco_route.tcl: far clock sinks of one net are buffered in groups of
  150 um (r17's one buffer for six host FIFO sinks 1,020 um apart left 15
  pins over 150 ps); slow drivers over 1.2 ns (was 1.5) get a buf_16; a
  delay cell before each hold endpoint that repair_timing leaves within
  0.3 ns; up to three antenna repair rounds; names that stay free when the
  stage runs on its own output (the NULL error of r18).

The builds
----------

Figures from each stage's log and metrics; setup at the slow corner, in ns.
The post-route repair's figures come from its own extraction, with sign-off's
via resistances and corner capacitance factors (flow/layer_rc.tcl).

.. list-table::
   :header-rows: 1

   * - stage
     - r16/r17 (old tree)
     - r19 (95308fa, 7 threads)
     - base, clean checkout of 95308fa (8 threads)
   * - tree repair, last line (WNS, TNS, endpoints)
     - -0.922, -20.5, 190
     - -0.215, -1.5, 58
     - -0.324, -6.9, 33
   * - global route, stage end (WNS, TNS)
     - -0.897, -102.03 (r17)
     - -0.533, -5.04
     - -2.823, -17.02
   * - global route overflow, wire
     - 0, 5,395,514 um (r17)
     - 0, 5,297,968 um
     - 0, 5,377,860 um
   * - detailed route, markers before the repair
     - 0 (r17)
     - 0
     - 0
   * - post-route repair, extracted, before its repairs
     - -1.371 (r17)
     - -0.330
     - -0.799
   * - post-route repair: slow drivers over the limit, nets changed
     - 173 over 1.5 ns, 3,389 (r17)
     - 390 over 1.2 ns, 5,811
     - 402 over 1.2 ns, 5,939
   * - post-route repair: detailed route
     - 0 markers after 12 iterations; the whole repair took about 45 minutes
     - 450 markers after 11 iterations; stopped in its 12th, to free its cores for r20
     - 299 markers after 13 iterations, the last two on one thread (12 and
       16 minutes), 175 after 15; stopped when the round ended

The release build's global-route figure (-2.823 ns) is one path; its TNS
is a sixth of r17's, and after detailed routing it read -0.799 ns. The
reset removal delay cells were three in both builds (four on r17), each
with its supply pins on the grid (post_cts.tcl's check passed).

What the repair's run time showed
---------------------------------

Lowering the slow-driver limit of the post-route repair from 1.5 to 1.2 ns
doubled the buffers it placed into a routed chip, and so the nets to route
again; the repair's detailed route then needed many more iterations, and
its late ones ran on one thread. Commit ``99467ba`` applies the same limit
after global routing (flow/post_global_route.tcl, 211 pins on r19's global
routes), so that the main detailed route takes those buffers. r20 is r19's
global route with that hook run on it, routed at 7 threads: its main
detailed route and antenna round ended at 0 markers within an hour; the
post-route repair then read -0.410 ns before its repairs, still found 205
pins over 1.2 ns on the extracted routes (the extraction's slews differ from
the global routes'), and changed 4,213 nets, a quarter fewer than r19. Its
detailed route was running when the round ended.

Not yet known
-------------

No build of 95308fa or 99467ba has reached sign-off, so none of the r17
misses is known to be closed: setup and hold, the clock slews and shift port
skew, the BIST enable slews, the fanout and antenna items, the grid and IR
drop, and the NW.b1 marker all wait for the next full run.
