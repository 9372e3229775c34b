Sign-off's parasitics in the flow, slow drivers and the divider flops
=====================================================================

r14 left setup at -1.29 ns after routing, 218 slew misses and router
markers at the macro pin edges, while the flow's own figures at the same
stages were near zero. This record covers the runs that found why, and the
rebuilds from the floorplan that followed (r15, r16, r17). All figures name
their run; the flow's stage logs and sign-off's reports were read for each.

Why the flow read better timing than sign-off
---------------------------------------------

Three differences between the flow's parasitics and sign-off's, each read
from the files:

.. list-table::
   :header-rows: 1

   * - item
     - flow (r14)
     - sign-off
   * - via resistance, Via1 to Via4
     - 2 ohm: the platform's layer file sets a tenth of the technology view's
       value, and the database keeps it (read back from 6_final.odb)
     - 20 ohm, the technology view's (its extraction script sets them)
   * - wire capacitance, slow and fast corners
     - one extraction for both
     - the same extraction with ``*C_UNIT 1.12 PF`` in the slow file and
       ``0.88 PF`` in the fast one
   * - extraction rules
     - the platform's rcx_patterns.rules
     - the kit's IHP_rcx_patterns.rules, the same file byte for byte

flow/layer_rc.tcl now gives every stage the view's via resistances and the
corner factors on the platform's layer estimates. The post-route repair
extracts once and writes one SPEF per corner with the same factors
(flow/extract_routes.tcl, ``adjust_rc``).

On r15's routed database, before repair, the repair's extraction read the
worst setup path at -1.664 ns with over 500 failing endpoints; the flow's
own view at global route had read -0.33 ns.

Extraction in the repair's own session
--------------------------------------

A routing check of the repaired r14b database (signoff 1.6d, ``--only
routing``) found 16,165 Metal2, 2,389 Metal3 and 667 Metal4 minimum-area
markers, eight clock nets open, three shorts and the 26 bond-pad ports
(the top_layer item, now a 'tool:' row in tb/pending). Causes, read
from the tool's note and the repair's script:

- extract_parasitics drops the router's patches, and the repair wrote its
  database after its last extraction. The same dropped patches made the
  router refuse the kept wires as non-orthogonal (DRT-1010, 21 nets in a
  trial on the repaired database; none on the unextracted one). The repair
  now extracts a copy in a process of its own.
- The incremental global route started after the clock buffers were added,
  so their nets had no guides: eight stayed open. It now starts first.
- With the wires kept, the repair routes only the nets that changed
  (1,819 to 3,739 of about 50,000) instead of every net.

Routing the marked nets again alone, with every other wire kept, did not
converge (8 to 6 on r14b, 34 to 54 on r15) and was taken out.

The DOTCLK divider in the chains
--------------------------------

Gate-level simulation of r14a found VDO rising while LVALID was low. Two
causes: the bench judged VDO before the first reset (fixed in the bench at
``e2c9d39``), and the divider's two flops were scan flops in the chains, so
while SE is high they shift instead of counting and DOTCLK stops dividing.
flow/scan_replace.tcl now holds them out with the DOTCLK_DIV registers; the
floorplan stage reports both names and fails unless it finds exactly two.

Runs
----

All three rebuilt from synthesis with the same RTL (``9351003``).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route
     - detailed route
   * - r15 (8 threads)
     - via resistances; divider flops out of the chains; margins (setup
       0.1 ns, slew and capacitance 20%)
     - no overflow, 5,331,628 um; flow WNS -0.33 ns
     - 18 markers on 2 nets, 2 antenna nets
   * - r16 (7 threads)
     - also the corner factors on capacitance
     - no overflow, 5,395,053 um; after the tree -0.92 ns, after the stage's
       repair -0.11 ns (5 endpoints, margin 0.1)
     - 4 markers on 1 net (band1 pin edge), 5 antenna nets, 42 minutes
   * - r17 (8 threads)
     - r16 after the tree; Metal5 also closed in the two gcell rows inside
       each macro edge (``bbfe845``)
     - no overflow, 5,395,514 um; after the stage's repair -0.71 ns
       (9 endpoints)
     - 0 markers after 20 iterations, 5 antenna nets after its round,
       39 minutes

r15's repair found the markers grow from 18 to 34 when 2,318 changed nets
were routed again, all Metal4 pieces 2 to 6 um inside the gray3, band1 and
band2 pin edges, none on a guide: the global router ran Metal5 along the
first gcell row inside a pin edge, and the detailed router joined it to the
wires outside through the macro. That is the r17 change.

Slow drivers
------------

r16's repair, on its first trial, stopped at -2.29 ns: a nor2_2 drove
0.63 pF at a slew of 4.06 ns into a channel port buffer, 2.9 ns of a
-2.95 ns path into band0's A_WEN, and repair_design could not buffer it
(RSZ-0075, makeBufferedNet failed). The repair now puts a sg13g2_buf_16 at
each signal pin over 1.5 ns of slew before it repairs (195 pins on r16).
Then: before repair -1.594 ns (80 endpoints), after -0.487 ns (10
endpoints, u_pattern_fetch.pattern[3] from u_grid.candidate_mg through a
gray column channel port). The new nets are not yet routed when the
repair extracts, so those figures are optimistic for them.

r16's repair was stopped in its detailed route (390 markers after about
45 minutes) once r17 had routed clean; r16 was built with the previous
global_route.tcl and is not reproducible from one commit.

r17: repair and sign-off
------------------------

The post-route repair of r17 (``9673e44``, 8 threads, 44 minutes): 2 clock
buffers twinned, 25 far clock sink buffers, 173 slow-driver buffers; before
repair -1.371 ns; after the repair's estimate -0.345 ns (8 endpoints);
3,389 nets routed again, 0 markers after the antenna round; the repair's
extraction of the result: -0.975 ns, 9 slew and 7 capacitance misses.

The full ``signoff run signoff/jbd_chip.toml --record`` on r17 (scripts of
``17fffe5``, 10 threads) read the same -0.975 ns at the slow corner:
the flow's and sign-off's parasitics now agree. Groups that passed
include routing (all but the bond-pad ports, a 'tool:' row), LVS,
gate-level simulation, crossings, equivalence, placement and macros. What
failed is listed in the README with its reason; runs/r17_worst_paths.rst
has the worst paths and the clock tree imbalance behind the setup miss.
Two faults found there are fixed in the scripts but not rebuilt: the reset
delay cells were dont-touch and global_connect skipped them (grid, ir),
fixed in flow/post_cts.tcl (``e7f40c2``).
