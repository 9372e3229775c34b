Turned column macros: a floorplan trial
=======================================

r09 found that no net can cross a macro upright, so the trial turns the
gray and band pairs upright (``flow/floorplan_turned.tcl``, configuration
``flow/turned.mk``): in each column two pairs stand one above the other,
R90 (pins east) beside R270 (pins west) around an upright channel, and the
context memory stands R90 beside the gray column. Traffic between the two
channels of a column then runs straight through the gap between the pairs,
and traffic to the spine would cross the macros on Metal5. Pads, the
pattern row, the keep-out and every other setting stay as in ``529b233``.

Run: ``make place FLOW_CONFIG=flow/turned.mk FLOW_VARIANT=turned`` on 8
threads (the trial ran the same files from a scratch folder), then
``scripts/grt_trial.tcl`` with three congestion iterations on the placed
database of each floorplan, summed by ``scripts/congestion_map.py``.

.. list-table::
   :header-rows: 1

   * - placed database
     - total overflow
     - inside macros, zero capacity
     - largest part
   * - main floorplan (529b233)
     - 15,197
     - 13,820
     - vertical, inside GRAY1 to CTX and BAND1 to BAND3
   * - turned pairs
     - 35,199
     - 17,948
     - horizontal, across BAND0 and BAND2

The turned floorplan is worse. Its overflow sits on horizontal edges inside
the west macro of each band pair, which everything bound for the lane
channels must cross. Many of those gcells have zero horizontal capacity,
so the router does not see Metal5 over the macros as free. The reports'
capacities (Metal3 and Metal5 together, horizontal) read 21 to 22 tracks a
gcell in the open core, always 0 inside the macros of the main floorplan,
and 0 to 6 inside the turned macros. Deleting the
Metal5 supply straps over the macros changed little (32,993), and deleting
every Metal5 strap and via over them left 29,354, with the capacities
inside the macros still 0 to 6, so the macro grid is only a small part of
it. What else takes Metal5 over the SRAMs away in the global
router is not yet known. On the main floorplan, with every Metal5 strap
and via over the macros deleted, the placed database still overflowed by
14,692 (15,197 with them), and every overflowing horizontal gcell inside a
macro still read capacity 0: the router blocks Metal5 over the upright-pin
SRAMs (R0 and MX) whatever lies on it, and only partly over the turned
ones. It matters for both floorplans and is the next
thing to find, on a small block with one SRAM, where one gcell's capacity
can be read against the shapes above it.

The trial also broke placement: the placement optimizer stopped on it with
``bad optional access`` (the trial configuration turns it off), and the
tree stage's legalization then failed with DPL-0036. The main floorplan is
kept. ``scripts/congestion_map.py`` stops when it reads no macro outline or
fewer entries than the report holds; run on an empty outline file it failed
with ``no macros read``.

The trial's configuration (``flow/turned.mk``) and floorplan script
(``flow/floorplan_turned.tcl``) were removed after release 1.0, since no
build uses them. They are in release 1.0's commit ``aa1cb31``.
