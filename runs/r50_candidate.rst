r49 and r50: candidates of 28eb1de (the RTL repairs)
=====================================================

Two ``make signoff NUM_CORES=7`` runs of ``28eb1de`` on fresh clones with
empty build folders, side by side from 09:15 UTC on 2026-12-27: r49 on CPUs
0 to 6 with the flow's defaults, r50 on CPUs 7 to 13 with
``CLOCK_REHOME=0`` (no register moved across a macro at the tree stage, as
on r46). ``28eb1de`` carries the RTL repairs of ``9fc508a`` (MQ decoder,
band control, parser and grid), the bench's repairs run and the clock
report's pin pair check; its flow is r48's.

Flow
----

Both took the same path to global route: 323, 178, 114, 55 and 6 capture
delay groups in five rounds (1,003 capture delay and split buffers), no
overflow, 5,089,377 and 5,090,572 um of global wire, setup at the stage's
end +0.056 ns (r49) and -0.278 ns (r50). r49 moved 4 registers to a leaf on
their side of a macro, r50 none.

r50's first repair round after routing was clean::

    eco_route round 1: setup 0.050 ns, hold -1.382 ns, 0 hold misses (and 4 under -0.3 ns), slew violations 0, capacitance violations 0 (output pads aside), 0 clock pins over 0.18 ns
    eco_route: round 1, 1180 nets routed again, 0 clock cell buffers added, overflow 0, 0 detoured nets

No clock edit, as on r48. The four deep hold misses are the video output
registers under the flow's merged constraints, met in every sign-off mode.
r49's first round was still in its detailed route after 1 h 22 min, with 3
to 6 markers left in its later iterations; it was stopped at 10:50 to give
its CPUs to r50's ECO stages (runs/r51_eco_stages.rst).

Sign-off of r50
---------------

Sign-off's groups up to the IR drop reported, then the run ended at 10:53,
during DRC, with a kill of the wrong process group; DRC, LVS, gate-level
simulation, mutants and the record did not report, and no own check ran.

* Passed: lock, design, size, structure, equivalence, crossings, antenna,
  placement, coverage, bench (15 of 15, the repairs run included),
  parasitics, grid, electrical (28 of 28), corners, macros, exceptions,
  constrained, sdc, power (42.3 mW at the workload in its log, pads left
  out) and IR drop.
* Open: routing (the top-layer 'tool:' row).
* Failed, slack: hold in shift at the fast corner, by 6 fs::

    fail hold/shift/fast_1p32V_m40C: -6e-06 ns (at least 0), u_core.u_collar_gray0.captured[40]$_DFF_P_/Q to u_core.u_collar_gray0.read_done$_DFF_PN0_/SCD; 1 of 18575 endpoints miss

* Failed, clocks: port skew in shift, on the locked pending row's item::

    fail port_skew/shift/slow_1p08V_125C/CLK: 1.2283 ns (at most 1.2), u_core.u_collar_band2.captured[5]$_DFF_P_/CLK at 3.391, mean 2.162; 4 of 5417 port registers over

Diagnosis
---------

The hold endpoint is a scan input of gray0's collar. The capture register
that drives it is clocked at 1.03 ns at the fast corner, behind two capture
delays, and the endpoint itself at 1.28 ns, behind a register tree net that
takes 0.44 ns (``clkbuf_7_4_0_clock_pad_net_clk_regs``). Timed alone on the routed
database, with one corner and the shift constraints, it had 0.022 ns; the
repair rounds' session, with both corners loaded, had put it above their
0.05 ns margin, and sign-off's extraction of the filled chip gave it 0.
The func and flow constraints gave the same 22 endpoints under 0.05 ns as
the shift constraints, so the session, not the mode, hid them.

The four late port registers are band2's collar capture registers behind
``clock_capture_delay_110``. Their read path from band2 has 2.82 ns of setup
slack at the slow corner, so they need no capture delay.

Fix
---

``2fcf86d`` adds the two stages of doc/plan.rst (Repair after the tree)
after the repair rounds: ``flow/eco_port_skew.tcl`` and
``flow/eco_hold.tcl``, and turns ``CLOCK_REHOME`` off by default, as r50 was
built. r51 runs them on r50's routed database.
