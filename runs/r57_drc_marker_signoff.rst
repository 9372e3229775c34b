r57: main's build with the DRC marker stage, signed off
=======================================================

Two builds of ``4ad34f8`` (flow/eco_drc.tcl run by ``make signoff`` after
the hold stage, marker list flow/drc_markers.csv with the one M2.b marker
of r53 and r56), on 2026-12-28:

* e2, from 15:31 UTC: a copy of r56's build folder (runs/r56_drc_marker.rst)
  with the clone checked out at ``4ad34f8``. ``make`` found every stage up
  to the hold stage up to date and ran the marker stage, finish, the seal
  and fill, then ``make signoff NUM_CORES=4 CPUS=7-10
  BIST_LOAD_CPUS=11-14``.
* r57, from 15:29 UTC: a fresh clone of ``4ad34f8`` with an empty build
  folder, ``make signoff NUM_CORES=7 CPUS=0-6 BIST_LOAD_CPUS=8-13``.

e2
--

The marker stage found ``net6863`` at the marker and routed it again: 0
router markers, 0 antenna violations (log ``5_2_eco_drc.log``).

``signoff run signoff/jbd_chip.toml --only drc -j 7`` on the sealed GDS,
before the whole run: **PASS drc, 3 of 3 items passed, 2724 s**; the 680
markers where a bond pad meets its I/O cell lie inside the kit's black
boxes and are not counted, as on every run before.

``make signoff``: **SIGNOFF OPEN**, 29 groups passed; open: mutants and
routing, the two rows of the pending list; not applicable: frozen, rebuilt,
levels. DRC 3 of 3 passed (0 markers), LVS 25 of 25, antenna passed.

Figures from sign-off's report, against r56 (the same database before the
stage):

=============================== ============== ==============
figure                          r56            e2
=============================== ============== ==============
DRC markers                     1 (M2.b)       0
setup slack, slow / typ / fast  +0.164 / +0.856 / +1.161 ns   the same
hold slack, slow / typ / fast   +0.216 / +0.124 / +0.022 ns   the same
port skew                       1.001 ns       1.001 ns
wire length                     4,160,230.62   4,160,230.55 um
power                           46.16 mW       46.16 mW
IR drop                         0.41 %         0.41 %
=============================== ============== ==============

Every other figure of the report is equal to r56's to the fourth
significant digit; the rerouted net is 0.075 um shorter.

Own checks after sign-off, read from the log: scan (4 chains, 1,351 to
1,352 flops, 288 bits shifted through each), four-state, em-check (worst
Metal1 32.5 %, VSS), floorplan and flow checks, BIST load at each corner (VDD
17.05 / 19.12 / 22.62 mV, VSS 14.46 / 16.26 / 19.19 mV, estimates on the
kit's SRAM models), the clock report, the clock pin bad input (failed as it
must) and the views: each printed its PASS line.

r57
---

The fresh build repeated r56 up to the hold stage: two repair rounds
(``route-rounds: clean after round 2``), no hold delay cell. The marker
stage found ``net6863`` and routed it again. Its routed database
(``5_2_route.odb``), ``6_final.odb`` and ``6_final.v`` are byte for byte
equal to e2's (SHA-1), and so is ``4_1_cts.odb``; ``5_1_grt.odb`` and the
streamed GDS differ in their bytes and were not compared further.

``make signoff``: **SIGNOFF OPEN**, 29 groups passed; open: mutants and
routing; not applicable: frozen, rebuilt, levels. **PASS drc, 3 of 3
items, 2922 s**, 0 markers. Of the 129 figures in sign-off's report, 128
are equal to e2's; the other is the RTL simulation's run time.

Own checks after sign-off, read from ``make signoff``'s log: scan, four-state,
em-check (worst Metal1 32.5 %, VSS), the BIST load at each corner (VDD
17.05 / 19.12 / 22.62 mV, VSS 14.46 / 16.26 / 19.19 mV; worst Metal1 56.5 %
at the fast corner; estimates on the kit's SRAM models), floorplan and flow
checks, the clock report, the clock pin bad input (failed as it must) and
the three view checks each printed its PASS line, and the log holds no
make error; ``make signoff`` ended at about 21:07 UTC, 5 h 38 min after it
started. The exit status was not captured.

Outcome
-------

Main's ``make signoff`` on a fresh clone no longer fails DRC; its verdict is
SIGNOFF OPEN on the two pending rows, mutants and routing, as on release
1.0.1's layout of record.
