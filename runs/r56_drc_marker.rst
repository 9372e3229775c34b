r56: main's build again, and the DRC marker stage on it
=======================================================

r56 is a fresh clone of ``d2b2dca`` with an empty build folder,
``make signoff NUM_CORES=7 CPUS=0-6 BIST_LOAD_CPUS=8-13``, from 09:29 UTC
on 2026-12-28. e1 runs the stage of ``flow/eco_drc.tcl`` on a copy of
r56's routed database.

r56
---

It repeated r53 (runs/r53_repeat.rst) in every figure that was compared:
the repair's first reading (setup -0.574 ns, 228 hold misses), round 1
(setup -0.143 ns, one hold miss), round 2 clean (setup +0.142 ns), the port
skew stage (5,417 registers, mean 2.297 ns, none later than 3.397 ns, no
capture delay taken out) and no hold delay cell. Sign-off: **SIGNOFF
FAIL**, 28 groups passed; failed drc on the same one marker as r53; open
mutants and routing::

    fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1177.44, 1323.67) in jbd_chip

``make signoff`` ended at about 14:30 UTC with status 2, since sign-off
failed. The BIST load passed at every corner; the log of the other own
checks shows no failing line (searched for FAIL and error), but their
figures were not read one by one for this record.

e1: the marker stage
--------------------

``make run RUN_SCRIPT=flow/eco_drc.tcl`` of OpenROAD-flow-scripts on a copy
of r56's results, at 7 threads on CPUs 7 to 13, with the marker list of
``flow/drc_markers.csv`` (the r53 marker above). The stage found one net,
``net6863``, took its wire off and routed it again: 0 router markers, 0
antenna violations, about 4 minutes.

Metal2 of ``net6863`` within 3 um of the marker, read from both databases:

* before: short pieces 0.2 um wide whose left edges stand at x = 1,177.315
  and 1,177.335 um, off the track's 1,177.34 um, between y = 1,323.32 and
  1,323.92 um, under the Via2 at y = 1,323.84 um;
* after: one straight Metal2 wire at x = 1,177.34 to 1,177.54 um from
  y = 1,322.08 to 1,324.78 um; the Metal3 leg now leaves at y = 1,324.68
  um.

Not run on e1: fill, the GDS, the seal and sign-off. Whether sign-off's
DRC passes after the stage is therefore not known.

Bad input: the same stage with the marker moved to (2,600, 2,600) um, where
no wire lies, stopped with status 2::

    eco_drc: no net's wire within 0.3 um of the marker Metal2,2600.00,2600.00,M2.b,r53_repeat

Outcome
-------

Main's ``make signoff`` now runs the stage after the hold stage. A build
of main with it, and sign-off of that build, are the next run.
