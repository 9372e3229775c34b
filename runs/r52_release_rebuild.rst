r52: fresh clone of the release 1.0.1 commit b24131e
====================================================

A fresh clone of ``b24131e`` in an empty build folder, one unassisted
``make signoff NUM_CORES=7 CPUS=0-6 BIST_LOAD_CPUS=8-13``, from 13:23 UTC
on 2026-12-27. r51, the build of record of release 1.0.1, is r50's build
(``28eb1de`` with ``CLOCK_REHOME=0``, 7 threads) carried on by the ECO
stages, so this run was to show that the release commit rebuilds it.

Against r50 and r51
-------------------

* Synthesis, floorplan and placement repeat r50 byte for byte (the
  databases' SHA-1 in the flow's log, ``1_synth`` to ``3_5_place_dp``).
* The tree stage (``4_1_cts``) does not. Its DEF has r50's cells,
  placement and connections net for net, but 181 nets of the capture
  delay groups (``clock_capture_split_net_*``) list their pins in another
  order. ``flow/clock_balance.tcl`` sorted each group's registers by their
  handles (``lsort -unique``), whose strings hold memory addresses, which
  change from run to run.
* The global router reads the pins in that order and took another path:
  5,081,083 um of wire against r50's 5,090,572 um, no overflow. Everything
  after it differs from r50 and r51.
* The repair round after routing added one clock buffer, for a lane leaf
  net whose pins read 0.22 to 0.25 ns at the slow corner, and was then
  clean (setup +0.097 ns on the repair's own extraction), in one round. The
  port skew stage found no register later than 3.388 ns (mean 2.288 ns)
  and took no capture delay out; the hold stage added 7 delay cells.

Sign-off
--------

``make signoff``'s verdict: **SIGNOFF OPEN**, 29 groups passed, open
mutants and routing (the two rows of tb/pending); not applicable frozen,
rebuilt and levels. The record passed against r51's figures in
runs/signoff.csv (23 of 23 items). ``make signoff`` ended at 15:11 UTC with
exit status 0: 1 h 48 min, with the BIST load's activity built beside
sign-off.

.. list-table:: r52 against r51 (slow / typical / fast where three)
   :header-rows: 1

   * - figure
     - r51
     - r52
   * - setup, func and bist (ns)
     - +0.052 / +0.891 / +1.179
     - +0.097 / +0.823 / +1.144
   * - setup, shift (ns)
     - +6.480 / +7.089 / +7.384
     - +6.553 / +7.135 / +7.416
   * - hold (ns)
     - +0.196 / +0.121 / +0.014
     - +0.173 / +0.113 / +0.028
   * - port skew, clock skew (ns)
     - 1.122, 1.466
     - 0.815, 1.149
   * - clock slew (ps)
     - 90.1
     - 92.4
   * - power, clock network (mW)
     - 46.17, 20.65
     - 46.17, 20.66
   * - IR drop at the workload
     - 0.41% (4.88 mV)
     - 0.44% (5.26 mV)
   * - DRC, LVS, gate-level simulation
     - 0, 25 of 25, 20 of 20
     - 0, 25 of 25, 20 of 20
   * - placed cells, cell area (um2)
     - 49,682, 787,459
     - 49,586, 786,263
   * - wire length (um)
     - 4,155,847
     - 4,161,699
   * - CLK registers, func, slow corner (ns)
     - 1.936 to 3.476, skew 1.540
     - 1.938 to 3.144, skew 1.206
   * - HCLK and SCLK registers on CLK in shift, slow (ns)
     - 2.052 to 3.141
     - 2.109 to 2.996
   * - macro leads, slow corner (ns)
     - 0.710 (gray3) to 1.204 (ctx B)
     - 0.815 (ctx A) to 1.184 (gray1), each at least release 1.0's
   * - em-check, worst Metal1
     - 30.5%
     - 34.1%
   * - BIST load, VDD / VSS worst (fast, estimates)
     - 22.66 / 19.38 mV
     - 22.74 / 19.55 mV

The own checks passed: scan chains of 1,351, 1,352, 1,352 and 1,352 flops,
each flushed through; four-state simulation; em-check; top-layer check;
floorplan (52.88%) and flow checks; ``make bist-load`` at every corner;
the clock report with the BIST clock pin check, and ``make
clock-pins-bad``; the views and ``make view-check`` at every corner.

Outcome
-------

Release 1.0.1's commit builds a chip that ends sign-off as r51 does, with more
worst-case setup and hold slack and less port skew and clock skew than
r51, but not r51 itself, and a further build may differ again. The layout of record of
release 1.0.1 stays r51. ``fbabc22`` sorts the capture groups' registers,
and the macro lead step's capture pins, by name (runs/r53_repeat.rst).
