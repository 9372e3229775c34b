Macro edges, post-route repair and the first full sign-off
==========================================================

r13 left about 50 shorts between signal wires and the SRAMs' Metal4 supply
pins. This run found why the global router sent wires into the macros, fixed
it in two steps, added a post-route repair stage, and took the chip to GDS,
seal ring, fill and a complete ``signoff`` run for the first time. All
stages ran from the r12 database after the tree (``e5063b5``), global and
detailed routing at 14 threads (r14a) and 10 threads (r14b and the repair).

Metal4 inside the macros
------------------------

The guides of r13 ran Metal4 into rows of gcells that lie wholly inside a
macro, for example a gray column pin net::

    Metal4 993.6 1245.6 1000.8 1296.0   (gray3 starts at y = 1256.9)
    Metal5 993.6 1288.8 1173.6 1296.0

The kit's Metal4 obstructions, which the floorplan restores, leave the
VDD!, VDDARRAY! and VSS! pins free between 0.26 um gaps, and the global
router does not count those pins as blockages. Its Metal4 resources were
1,176,733, against 1,155,718 on Metal2, whose obstructions close the
macros. 22 nets had Metal4 guides inside a macro.

Fix (r14a): Metal4 is closed over the whole of every macro before global
routing (flow/global_route.tcl), so that both routers see it. The resources
fell to 1,171,187, no Metal4 guide lies inside a macro, and the first detailed
route ended at 43 violations after 20 iterations. Its antenna round
(46 violations, 94 diodes) ended at 79, 64 of them Metal4 shorts at the gray2
pin edge.

Metal5 in the macro edge rows
-----------------------------

The remaining shorts sat within 3.5 um of a pin edge. The row of gcells that
straddles that edge lies mostly inside the macro where the edge falls late in
its gcell (gcells are 7.2 um from the die's origin):

.. list-table::
   :header-rows: 1

   * - pin edge
     - part of the straddling row inside the macro
     - shorts in r14a
   * - gray2, upper edge at 1,136.90 um
     - 6.5 um
     - 64
   * - band3, lower edge at 1,376.90 um
     - 5.5 um
     - 8
   * - others
     - 1.1 to 4.9 um
     - 0

The global router joined the pins of such a row by stacks up to Metal5 in
the pins' gcells and by Metal5 along the row, and the detailed router placed
the stacks on the part inside the macro, over the supply pins. Region
adjustments of the global router on that row had no effect (the resources and
the wire length were unchanged), so Metal5 is now closed by an obstruction on
the part of each straddling row inside the macro (r14b). Metal5 resources
fell from 1,702,881 to 1,688,526.

.. list-table::
   :header-rows: 1

   * - run
     - global route
     - detailed route, first pass
     - after the antenna round
   * - r13 (``c914615``)
     - no overflow, 5,218,372 um
     - 48
     - 102 and rising (stopped)
   * - r14a, Metal4 closed
     - no overflow, 5,230,972 um
     - 43
     - 79
   * - r14b, also Metal5 edge rows (``c7963a2``)
     - no overflow, 5,260,140 um
     - 8 (one net at band2's upper edge)
     - 8, 4,323,304 um

The second pass of the global stage's antenna repair, with a 30% margin
(flow/post_global_route.tcl), added 19 diodes; detailed routing still found
37 antenna violations (62 diodes in its one allowed round).

First sign-off (r14a)
---------------------

The r14a database went through the finishing stages, the seal ring and
fill, and ``signoff run signoff/jbd_chip.toml`` (4 threads, 78 minutes):
SIGNOFF FAIL with 17 groups passed. What failed, and what followed:

.. list-table::
   :header-rows: 1

   * - group
     - finding
     - action
   * - routing, lvs
     - the 79 router markers, one extracted short (net11464)
     - r14b
   * - slack
     - func slow setup -1.29 ns (373 endpoints), recovery -0.004 ns, fast hold
       -0.008 ns; shift hold -0.135 ns slow and -0.057 ns fast
     - post-route repair (setup only)
   * - electrical
     - 218 slew and 68 capacitance misses at the slow corner after routing;
       one clock buffer with 16 loads
     - post-route repair
   * - clocks
     - 57 clock pins over 150 ps at typical (worst 437 ps), shift port skew
       1.34 ns
     - clock buffers in the post-route repair
   * - grid, ir
     - the three reset removal delay cells had no supply connection
     - global_connect after the tree
   * - crossings
     - the block register and the pointers' top bits carry other names in the
       final netlist
     - configuration
   * - macros
     - the layout was made with the flow's SRAM views
     - configuration names them
   * - drc
     - 26 fill units closer than MxFil.b, Metal2 coverage 24.2% in two
       800 um windows, one NW.b1
     - fill script
   * - antenna
     - 2 nets
     - open
   * - gatesim
     - VDO rises while LVALID is low on the final netlist, from random starts
     - open
   * - routing top_layer
     - the 26 signal ports stand on the bond pads' TopMetal2
     - pending (tool)

The flow's own extraction read the worst setup path 0.69 ns better than
sign-off's (-0.60 against -1.29 ns on the same database, the load of
``fanout5999`` 312 against 349 fF), so the repair's margin of 0.05 ns on the
flow's parasitics does not reach sign-off.

Post-route repair
-----------------

flow/eco_route.tcl runs as the route stage's last hook (or alone,
``make eco-route``): it twins clock buffers over the fanout limit, buffers
clock sinks over 0.18 ns of slew at the slow corner, extracts, repairs
slew, capacitance and setup, and routes every signal net again along the new
guides. Removing the wires of the changed nets alone left pieces that the
router refused (``DRT-1010``, non-orthogonal wire) on nets the repair had
split, and the first versions of the clock edits stopped the timer when
made under read parasitics.

On r14b: 5 clock buffers twinned, 19 clock nets buffered, 29 buffers and 11
resized cells for 40 slew and 37 capacitance misses, 110 cells resized for
setup, 1,144 nets changed.
