r51: r50's routed database through the ECO stages of 2fcf86d
=============================================================

r50's build (``make signoff`` of ``28eb1de`` with ``CLOCK_REHOME=0``,
runs/r50_candidate.rst) copied with its file times, its sources brought to
``2fcf86d`` (the two ECO stages, ``CLOCK_REHOME`` off by default, and the
bench's two later repair cases), then ``make eco-port-skew`` and
``make signoff NUM_CORES=7 CPUS=0-6 BIST_LOAD_CPUS=8-13`` from 10:54 UTC on
2026-12-27. The flow files up to the repair rounds are r50's, and the flow
repeats itself at a fixed thread count (r36 rebuilt r35 byte for byte), so
a fresh clone of ``2fcf86d`` at 7 threads should take the same path; that
rebuild was not run.

Two earlier tries of the hold stage ran on this copy and were discarded,
with r50's routed database copied back before the run recorded here. At a
margin of 0.02 ns the stage found no endpoint: its extraction of the routed
database read the worst one at 0.022 ns, where sign-off's of the filled chip
read 0. A version that took the new cells' names from insert_buffer's
arguments, which the command extends with a number, locked them with the
rest and stopped on DPL-0033.

ECO stages
----------

::

    eco_port_skew: 5417 registers, mean 2.298 ns, 4 later than 3.398 ns
    eco_port_skew: clock_capture_delay_110 taken out, setup slack 2.817 ns behind it
    eco_hold: func, 22 endpoints under 0.05 ns at the fast corner
    eco_hold: bist, 22 endpoints under 0.05 ns at the fast corner
    eco_hold: shift, 22 endpoints under 0.05 ns at the fast corner
    eco_hold: delay cell before u_core.u_collar_gray0.read_done$_DFF_PN0_/SCD, 0.022087 ns in shift
    eco_hold: 22 delay cells
    eco_hold: 44 nets routed again

The port skew stage routed one net again and the hold stage 44, each with
no marker left (the hold stage's detailed route went 71, 33, 31, 0).

Sign-off
--------

``make signoff``'s verdict: **SIGNOFF FAIL**, 27 groups passed; failed
clocks; open mutants, routing and record; not applicable frozen, rebuilt
and levels. Clocks failed on the pending list itself, since port skew now
passed (1.122 ns)::

    fail pending/port_skew/shift/*: nothing fails under the pending row jbd_chip:clocks:port_skew/shift/*: remove the row

The row was removed from tb/pending. Slack passed all 63 items: hold at the
fast corner +0.014 ns in shift and func (r50: -6 fs), setup +0.052 ns at the
slow corner. DRC (0 markers, 1,815 s), LVS (25 of 25), antenna, IR drop,
gate-level simulation (20 of 20, the repairs run included), equivalence,
crossings, electrical (28 of 28) and the rest passed.

The own checks passed: scan chains (1,351, 1,352, 1,352 and 1,352 flops,
each flushed through), four-state simulation, em-check (worst Metal1
30.5%), top-layer check, floorplan check (utilization 52.88%) and flow
check; ``make bist-load`` passed at every corner; the clock report with
the BIST clock pin check passed, and ``make clock-pins-bad`` saw that check
fail on its split pin::

    Error: macro clock pins apart (tolerance 0.005 ns):
      u_core.u_band0.u_sram/A: A_CLK on clock_tap_net_u_band0_u_band1_3, A_BIST_CLK on clock_pins_bad_net
      u_core.u_band0.u_sram/A: A_BIST_CLK +0.122 ns from A_CLK

``make views`` wrote every view, and view-check passed at the three
corners. The run exits 2, since sign-off failed.

Record and release
------------------

With the port skew row removed, ``signoff run signoff/jbd_chip.toml --record
-j 5`` (CPUs 7 to 11, 11:29 to 12:07) passed clocks and wrote 21 figures to
runs/signoff.csv, and failed only on the record row of tb/pending, under
which nothing failed any more::

    fail pending/*: nothing fails under the pending row jbd_chip:record: remove the row

That row was removed too. A ``--release`` run started beside it (CPUs 12 to
14) read release 1.0's figures and failed record, mutants and routing.
With both rows gone, ``signoff run signoff/jbd_chip.toml --release -j 8``
(CPUs 0 to 13, 12:08 to 12:24) ended as release 1.0's did::

    SIGNOFF FAIL jbd_chip (not signed off): 29 passed; failed: mutants, routing; not applicable: frozen, rebuilt, levels

Record passed (23 of 23 items). The release bars let nothing stay open, so
the two rows left in tb/pending, mutants and the routing 'tool:' row, fail
it, as on release 1.0.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r50
     - r51
   * - setup, slow / typical / fast (func and bist)
     - not reported
     - +0.052 / +0.891 / +1.179 ns
   * - hold, slow / typical / fast
     - -6 fs at the fast corner (shift)
     - +0.196 / +0.121 / +0.014 ns
   * - port skew in shift
     - 1.2283 ns
     - 1.122 ns
   * - sign-off's clock skew, clock slew
     - not reported
     - 1.466 ns, 90.1 ps
   * - CLK registers, slow corner, func (min / median / max / skew)
     - not run
     - 1.936 / 2.177 / 3.476 / 1.540 ns
   * - BIST clock pins against their clock pins
     - not run
     - one net each, at most 0.2 ps apart (48 pairs)
   * - power at the workload, clock network
     - 42.3 mW without the pads (the power log), not split
     - 46.17 mW, 20.65 mW
   * - IR drop at the workload
     - passed
     - 0.41% (4.88 mV)
   * - BIST load VDD, slow / typical / fast (estimates)
     - not run
     - 17.09 / 19.16 / 22.66 mV (VSS 14.63 / 16.44 / 19.38 mV), worst Metal1 56.6%
   * - placed cells, cell area
     - 49,661, 787,108 um2
     - 49,682, 787,459 um2
   * - wire length
     - not reported
     - 4,155,847 um

The macro leads at the slow corner run from gray3's 0.710 ns to ctx B's
1.204 ns; release 1.0's targets for gray2 and gray3 were 0.570 and 0.567 ns.

Not run
-------

* A ``make signoff`` of ``2fcf86d`` on a fresh clone (the rebuild of this
  chip from its commit).
* r49 (``CLOCK_REHOME`` on) was stopped in its first repair round, so the
  two settings of the tree stage were not compared at sign-off.
