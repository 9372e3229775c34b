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

The short above lies 2.7 um inside the context memory's top edge
(y = 1645.21 um), over its VSS! stripe, where the view has no signal pin
(local x = 263.2 um). The wire is the end of a vertical Metal4 segment that
comes down into the macro to a via from Metal5: the net crosses the macro
horizontally on Metal5, which r12 opened, and turns to Metal4 in the row of
gcells that straddles the macro edge, on the part of it inside the macro.
Closing Metal4 over the macros did not change it, and the wires then also
short with the obstruction, presumably because the net's guides leave no
Metal5 track outside the macro in that gcell. The likely fix is to keep
Metal5 turns out of the gcells that straddle a macro edge (a Metal5 band
along the edges in the global router, or wider macro extension), which was
not tried in this session. The stage now stops after 20 iterations
(``DETAILED_ROUTE_END_ITERATION``).

The run with Metal4 closed ended its 20 iterations with 48 violations
(4,276,724 um of wire) after 61 minutes on 14 threads (the last iterations
ran on one thread). Antenna repair then found 56 violations, inserted 74
diodes and started the router again, as the flow does up to five times.

The second round (after the 74 diodes) ended its 20 iterations with 102
violations, and the check found one antenna violation left, so a third
round started; it stood at 153 violations after 12 iterations when this
record was written, about 1 h 30 min after the route began. No routed database
was written (the flow writes it after the last round), so there is no GDS,
seal ring and fill on a routed die, DRC, LVS, IR drop, extracted timing or
full ``signoff`` run from this pass.

Not run: the rest of the flow and the sign-off. Next: the Metal5 turn near
macro edges (above), then limit the antenna rounds (each costs a full
router run of up to 20 iterations here) or give the diodes before detailed
routing, since the global route stage already repairs antennas to zero.
