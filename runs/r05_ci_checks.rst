CI flow and its checks
======================

``make ci`` runs the model check, ``signoff run --only`` on the sources and
the bench, the flow through global placement with scan stitching, the
floorplan check, the flow check in each mode and ``signoff run --early`` on
the placed database. A fresh run (variant ``ci``, 6 threads) took 4 min 53 s
up to the checks: synthesis 53 s, floorplan 33 s, global placement 2 min 39 s,
both checks about one minute together. The early run adds about 1.5 minutes.

Each check script was run once on a database spoiled on purpose (band0 turned
to R0, pat1 moved onto pat0, a row and a cell in the keep-out, two west pads
swapped, one scan input cut, two supply pins cut) and with constraints that
name a missing port and drop the IRQ and BUSY output delays:

::

    FAIL no rows in the keep-out (1 found)
    FAIL no cells in the keep-out (1 found: _39907_)
    FAIL west side: 13 pads in the order of the pad list
    FAIL band0 is R0 (MX planned)
    FAIL signal routing on Metal2 to Metal4 (Metal2 to Metal5 planned)
    FAIL chain 0: 755 flops from HDATA[0] to u_scan_mux_hready
    FAIL chain lengths 755 1362 1362 1363 differ by 608 flops (at most 10)
    CHECK FAIL (8 rules)

    FAIL every supply pin is on a supply net (2 loose: _39907_/VDD u_pad_hready/vdd)
    FAIL macro u_core.u_pat1.u_sram legal (inside 1, grid 1, fixed 0, R0, overlaps: u_core.u_pat0.u_sram)
    FAIL func: every name in the constraints matches an object (3 do not: ...)
    FAIL func: There are 3 output ports missing set_output_delay.: BUSY IRQ
    CHECK FAIL (10 rules)

On the clean database both pass in every mode.

The flow check reads supply connectivity with ``check_power_grid
-floorplanning``, since cells reach the follow-pins only after legalization.
On ``3_place`` the full check finds every VDD and VSS shape connected.
