First detailed route, GDS and sign-off run
==========================================

The database of r12's last global route (``e5063b5``, variant run ``v3``:
floorplan and the first placement steps at 8 threads, global placement to
the tree at 8, global and detailed routing at 14) went through detailed
routing, fill, the GDS, the seal ring and fill stage, and ``signoff``.

Detailed routing
----------------

Violations after each iteration of the router (``DRT-0199``):

.. list-table::
   :header-rows: 1

   * - run
     - iterations 0 to 17
   * - kit Metal4 obstructions as floorplan obstructions only
     - 29,162, 15,019, 14,305, 850, 262, 233, 206, 194, 188, 155, 135, 90,
       77, 77, 63, 59, 59, 146 (stopped)
   * - Metal4 closed over every macro (``c914615``)
     - 29,492, 15,416, 14,563, 717, 274, 241, 188, 169, 156, 148, 114, 86,
       80, 80, 76, 76, 72, 115

In both, about 50 of the last violations were shorts on Metal4 between a
signal wire and an SRAM's VDD! or VSS! pin at the macro's pin edge, for
example::

    violation type: Short
        srcs: net:VSS net:net11246
        bbox = (645.9800, 1642.4750) - (646.1800, 1645.2100) on Layer Metal4

The kit's signal pins there are 0.26 x 0.26 um squares on Metal2 at the
macro edge, at a 0.51 um pitch, under a 2.8 um wide VSS! stripe on Metal4
(for example B_ADDR[6] of the context memory at x = 323.3 um). The Metal2
obstruction of the view closes the pin on its inner side, and the tracks of
the flow are on a 0.48 um grid. The router reaches some of those pins from
Metal4 through the supply stripe. Closing Metal4 over the macros did not
change it; the wires then also short with the obstruction. The cause is in
the router's pin access at those pins, which was not found in this session.
The stage now stops after 20 iterations (``DETAILED_ROUTE_END_ITERATION``).

The run with Metal4 closed ended its 20 iterations with 48 violations
(4,276,724 um of wire) after 61 minutes on 14 threads (the last iterations
ran on one thread). Antenna repair then found 56 violations, inserted 74
diodes and started the router again, as the flow does up to five times.
