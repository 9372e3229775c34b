=============
Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it and recomputing its budgets. Only faults that could be shown with a
failing case were kept. The first review gave fifteen findings in three groups
(ordinary operation OP, limits, errors and mode changes LM, budgets BU). A
second review of the revised plan gave six more (S). Every one is fixed in the
specification. The last column names the testbench run, check or flow run
that covers it, or says that none has been run. Every bench run named here
passed in r24's sign-off, on the RTL and on the final netlist (gate-level
simulation 18 of 18; runs/r22_eco_rounds.rst). The floorplan check runs in
CI, the func and shift modes have been timed after the clock tree at both
corners (runs/r08), and the scan shift and four-state simulations pass on
the placed, clock-tree and r24 final netlists (runs/own-checks.rst,
runs/r22_eco_rounds.rst). The routed chip
has had three full sign-off runs: r17 (runs/r15_signoff_parasitics.rst),
the clean-checkout build of ``043fd7a`` (SIGNOFF FAIL on setup, hold, clock
slew and port skew; runs/r21_repair_in_place.rst) and r24, three ECO rounds
on that build (SIGNOFF OPEN: timing, clocks, grid, IR drop, antenna, LVS
and gate-level simulation pass; runs/r22_eco_rounds.rst). r24 predates the
push-pull MISO pad of ``c51ad43``. The release build r35, one ``make
signoff`` of ``0e27ae1`` on a fresh clone (runs/r35_release.rst), has that
pad: its sign-off ended SIGNOFF OPEN with every bench run passing on the RTL
and on the final netlist (gate-level simulation 18 of 18), timing, port
budgets and electrical checks met in every mode and corner, and the scan
shift and four-state simulations passing on its final netlist. Release
1.0.1's build r51 (runs/r51_eco_stages.rst) passed the same on the
repaired RTL, with the bench's repairs run on the RTL and on its final
netlist (gate-level simulation 20 of 20).

Ordinary operation
==================

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - OP1
     - Patterns were not clipped to the region. A 1000 x 1000 region with 16-pixel cells at ng = 62 (x = 992) wrote columns 1000 to 1007 and lines below the region.
     - serious
     - The grid generator clips rows to the region and the half-band, and each lane applies a column mask built from the region's columns.
     - ``bench run edges`` (edges_clip: region edges off the cell grid, cells partly and wholly outside)
   * - OP2
     - Every cell was drawn 16 x 16. An 8 x 8 dictionary after a 16 x 16 one combined rows 8 to 15 of the old patterns, and XNOR inverted the neighbour through the empty columns.
     - serious
     - Pattern fetch stops after HDPH rows and the lane masks each row to HDPW columns.
     - ``bench run edges`` (edges_pages: 16 x 16, then 8 x 8 and 5 x 3 patterns, all five operators)
   * - OP3
     - Gray bits above GSBPP kept the previous region's values. After a region with 256 patterns, one with 65 saw bit 7 and used wrong contexts and patterns.
     - serious
     - The first plane writes whole bytes with zeros outside its bit, and the context former takes bit j + 1 as 0 on the first plane.
     - ``bench run edges`` (edges_stale_gray: GRAYMAX 255 followed by 64)
   * - OP4
     - HDEFPIXEL was ignored. HDEFPIXEL = 1 with XOR on a blank page printed the inverse of the T.88 result.
     - moderate
     - The lanes fill the region's rectangle in each half-band before its cells. The external operator is defined against the page default.
     - ``bench run operators`` (HDEFPIXEL 0 and 1 with each operator)
   * - OP5
     - Cells straddling half-band edges cost five pattern fetches on average, so a cell took about 40 cycles instead of 32.
     - moderate
     - Each lane has a row queue fed ahead by pattern fetch and handles only its own rows, 16 accesses a cell however it is split.
     - ``bench run workload`` (cell_cycles, cells at every y mod 12)

Limits, errors and mode changes
===============================

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - LM1
     - The SPI frame logic was released by SCLK edges. After RSTn the first frame lost two command bits and the port took a transfer while in reset.
     - serious
     - CSn high resets the frame logic asynchronously, and RSTn sets a flag that clears only while CSn is high.
     - ``bench run resets`` (SPI access as the first frame after each reset)
   * - LM2
     - The band memories were not cleared after a reset. The first page's lines 0 to 23 were composed onto power-up contents, and after a soft reset onto an old half-band.
     - serious
     - After RSTn and after soft reset every band word is cleared, with HREADY low and BUSY high until the clear ends.
     - ``bench run resets`` (page after RSTn and after a mid-page soft reset, from a random start), four-state simulation
   * - LM3
     - BIST could start under traffic. Write-backs were dropped, VDO carried March data, and a BIST_EN edge between an early A_CLK and A_BIST_CLK gave the array a second edge.
     - serious
     - A start is accepted only with the core idle, else refused with BIST_REFUSED. The datapath is held in reset with VDO and LVALID low. Both macro clock pins share one net and BIST_EN changes only while MEN and BIST_MEN are low.
     - ``bench run bist`` (refused while busy, accepted when idle, page decoded after the run). The shared clock net: the flow hangs every clock pin of a macro on one tap, and ``make clock-report`` (in ``make signoff``) fails when a BIST clock pin is on another net than its clock pin or more than 5 ps from it, in func and bist mode at the slow and fast corners; ``make clock-pins-bad`` shows it failing on a copy with band0's BIST clock pin split by a buffer. Figures: runs/r51_eco_stages.rst. Release 1.0 (r35) predates the check and has no figure
   * - LM4
     - A half-band that was not ready was printed anyway (regions side by side, stacked regions without decode time, a grid too dense for the drain).
     - serious
     - Each half-band has a closed flag. On a miss the drain prints what is there, the half-band is abandoned and UNDERRUN is set. The plan states the lead time and the densest grid.
     - ``bench run regions`` (a late region and a region repeated until half-band 1 underruns, both flagged)
   * - LM5
     - Skipping by length did not contain errors. An unknown data length swallowed the page, a skipped dictionary left stale patterns, and a gray value above GRAYMAX fetched an old pattern.
     - moderate
     - Unknown length is fatal with HREADY low until soft reset. A region without a valid dictionary is skipped. Gray values are clamped to HNUMPATS - 1 with CLAMPED.
     - ``bench run malformed``
   * - LM6
     - HREADY fell mid-cycle on a soft reset, inside the host's sampling window.
     - moderate
     - The soft reset reaches the HCLK domain through a synchronizer, and HREADY falls on an HCLK edge before the write pointer is reset.
     - ``bench run resets`` (soft reset in each cycle of a host burst)

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - BU1
     - No kit output pad allows 10 pF at the slow corner (max_capacitance about 2.2 pF).
     - serious
     - The board load stays 10 pF. Each output pad's PAD pin is listed as a macro pin with its reason and timed from the pad's tables, which reach 15 pF.
     - r24 sign-off: port budgets met at 10 pF in every mode and corner, electrical checks met on every output pad but MISO, whose tri-state pad reads 10.25 pF against tables that end at 10 pF. MISO is on the push-pull pad since ``c51ad43`` and its pending row has gone, but no sign-off has judged the new pad
   * - BU2
     - VDO launched by CLK against the forwarded DOTCLK with multicycle 0 paired the launch at 26.04 ns with the capture at 0, a false miss of 24 ns.
     - serious
     - VDO and LVALID registers run on the divided clock, a generated clock on a buffer after the divider, forwarded as DOTCLK, so the window check pairs like edges.
     - ``timing, func mode`` and ``timing, bist mode`` (VDO and LVALID window): met in r24's sign-off at every corner, worst +0.003 ns (LVALID at the slow corner)
   * - BU3
     - Two lanes did not fit in a 180 um channel (about 0.137 mm2 needed against 0.141 mm2).
     - serious
     - Lane bodies sit in the spine and the east region. The channels hold only capture and write registers, hold buffers and collars, and their widths are set from the first placement at 60% local density or less.
     - ``floorplan check`` in CI (facing pairs and macro orientation). The channels' local density has not been measured on any placement. The lanes route in the spine: no global-route overflow on the clean checkout and no router marker on r24
   * - BU4
     - EM and IR were judged at the workload only. BIST draws about 6.5 mA a macro, up to 120 times the workload's at a gray bank.
     - moderate
     - EM and IR are also run with the BIST activity, and each macro's Metal5 straps and vias are sized for 8.4 mA.
     - Workload: sign-off's ir check on r35, the release build (VDD drop 0.83%), and ``make em-check`` on its currents, both pass. BIST: ``make bist-load`` passes on r35 at all three corners (VDD drop 19.5, 22.0 and 25.4 mV against 36 mV; em-check's worst segment a Metal1 cell-pin piece at 95.7% at the fast corner). A macro draws 7.2 to 9.7 mA from the slow to the fast corner (estimate). On r24 (runs/r30_bist_load.rst) the drop was 40.2 mV at the typical corner: the north and south pad straps did not reach the core ring, which ``flow/pad_straps.tcl`` now joins (runs/r31_pad_straps.rst)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With one region per half-band, a full-width picture made of side-by-side strips, or stacked regions meeting inside a half-band, could not be printed.
     - serious
     - A half-band closes only when a region starts in a later half-band, the region being composed moves below it, an end of stripe passes it or the page ends. Any number of regions can be composed into the open half-band.
     - ``bench run regions`` (regions_strips: three side-by-side strips; regions_stacked: regions meeting inside half-bands)
   * - S2
     - BIST never tested write port B of the context memory, which the decoder uses for every write-back.
     - serious
     - A full March C- also runs on port B after the one on port A, within the same 5,120 cycles.
     - ``bench run bist`` runs both marches and reads the ctx pass bit. A fault on port B cannot be planted from the bench, and the faults check plants its stuck bit in the 512 x 64 macros only, so the fail path of this port has not been shown. No pending row holds it, since it is not a sign-off miss
   * - S3
     - The band was cleared to the page default before the page information had given it.
     - serious
     - Every word of a half-band is cleared to the current page default when the half-band opens.
     - ``bench run edges`` (a page with default pixel 1 and a partial-width region as the first page after reset)
   * - S4
     - Host bytes were accepted and lost when BIST or soft reset started.
     - serious
     - A hold handshake stops HREADY before the datapath reset is asserted. A BIST start then rechecks idle and is refused if a byte arrived.
     - ``bench run bist`` (the host offers bytes through the whole run and none is taken before the band clear ends, and a request while a dictionary streams in is refused) and ``bench run resets`` (soft reset in each of 32 cycles of a host burst, RSTn in each of 16)
   * - S5
     - Scan capture was untimed, so hold races between the clock domains merged in test mode signed off clean.
     - serious
     - Shift mode is timed with SE left free and every domain on CLK at 40 ns, with no functional crossing exceptions. The flow gives the tester inputs and RSTn the shift mode's 2 ns hold window.
     - ``timing, shift mode`` after the clock tree (runs/r08: hold +0.05 ns at the slow and fast corners; RSTn removal at the reset synchronizers was -0.63 ns before the flow's delay cells) and in r24's sign-off (hold met in every mode, worst +0.048 ns at the fast corner)
   * - S6
     - The region's external combination operator was ignored.
     - serious
     - The operator is parsed and applied over the page default, as copy, invert or constant.
     - ``bench run operators`` (operators_external: each external operator with default pixel 0 and 1)

Clock tree review
=================

The clock tree was rebuilt for its loads after release 1.0 (doc/plan.rst,
Clock tree). Its review worked the new structure through release 1.0's
database and through the tree-stage trials of runs/t38_tree_trials.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A tree that brings the CLK registers earlier and leaves the HCLK and SCLK branches where they are puts the port registers behind the clock multiplexers last in shift mode, where they run on CLK: 1.443 ns of port skew on r23 (limit 1.2 ns), and on the tree stage of e15 the HCLK registers at 2.96 to 3.17 ns against a CLK median of 2.51 ns.
     - serious
     - Each multiplexer's CLK input is moved to a tap on an ancestor net, chosen so that the median register behind it arrives with the CLK median.
     - ``make tree-report`` on r39's tree stage: in shift mode the HCLK registers at 2.463 to 2.928 ns and the SCLK registers at 2.366 to 3.139 ns, against the CLK registers' 2.272 to 3.139 ns. r39's sign-off extraction: 1.971 to 2.397 and 2.210 to 2.973 ns against 2.065 to 2.938 ns, and sign-off's clocks group passed, port skew included (runs/r39_candidate.rst). The taps are now chosen with TEST held high; r41's sign-off extraction: 2.308 to 2.683 and 2.175 to 2.941 ns against 1.991 to 3.065 ns, clocks group passed (runs/r41_candidate.rst); r42's: 2.290 to 2.698 and 2.177 to 2.938 ns against 2.003 to 3.559 ns, clocks group passed with port skew 1.179 ns (runs/r42_candidate.rst); r44's: 2.297 to 2.646 and 2.185 to 2.950 ns against 2.012 to 4.171 ns, where the late CLK registers (band3's collar capture registers behind capture delays) failed port skew, 1.649 ns (runs/r44_candidate.rst); r46's: 2.256 to 2.688 and 2.212 to 2.974 ns against 2.021 to 3.426 ns, clocks group passed with port skew 0.965 ns, while r45's clocks group failed port skew (1.334 ns) at band2's collar capture registers behind a leaf net the global router took round 2,703 um (runs/r45_candidate.rst, runs/r46_candidate.rst); r48's (``591d1ea``) clocks group failed port skew in shift by 0.013 ns (1.2134 ns) at band2's port capture registers, on the register tree's late branch in the band column (runs/r48_candidate.rst)
   * - C2
     - The band read has 0.37 ns at the slow corner before on-chip variation and counts on the macro clock's lead over its capture registers. With the macros left to the tree builder, t19a's leads at sign-off fell to 0.402 ns at band2 and 0.329 ns at gray2, against 0.897 and 0.570 ns on release 1.0.
     - serious
     - The macros' clock pins are kept off the clock net while the tree is built and hung afterwards on taps fed from their capture registers' branch, at release 1.0's lead.
     - Not closed. r39's tree stage gave leads of 0.358 to 0.923 ns, but at sign-off they were 0.050 to 0.805 ns, below release 1.0's at every macro: the taps drive long wires to the macros, whose pins the repair then buffered. The band read's own setup held (band0 +0.114 ns against +0.135 ns), and band2's write data missed hold by 0.213 ns (runs/r39_candidate.rst). The macros now hang on chains of their own. On r41 (chains, no capture delays) four macros had release 1.0's lead at sign-off and seven fell short (0.284 to 0.583 ns), hold was met, and band0's input setup failed (-1.052 ns, ``A_DIN[54]``) behind a hold delay cell on a chip-long input path (runs/r41_candidate.rst). Capture delays for the early capture registers gave every macro release 1.0's lead but gray0 and gray1 (0.678 ns) on the tree stage of trial e51 (runs/t40_tree_trials.rst). Routed with a margin of 0.25 ns (r42), band2 and band3 fell 0.105 and 0.017 ns short at sign-off (runs/r42_candidate.rst); with 0.35 ns (r43) every macro had release 1.0's lead at sign-off, 0.064 ns (ctx) to 0.385 ns (pat0) over it (runs/r43_candidate.rst), and so had r44 (runs/r44_candidate.rst), whose delays beside the groups' old drivers drove long wires and failed port skew in shift (1.649 ns); the flow now feeds each group from its old leaf's output, run on the tree stage only (e57, runs/t42_capture_trials.rst); r45 and r46 (``9c7c082``, ``bf1f9ae``) run it routed: every macro had release 1.0's lead at r46's sign-off, 0.051 ns (ctx) to 0.384 ns (gray3 and pat0) over it (runs/r46_candidate.rst)
   * - C3
     - A tree sized for 0.10 ns at the tree stage still left leaves with far registers over the post-route repair's threshold of 0.18 ns at the slow corner: t19a's repair added 16 clock buffers and 3 twins in its rounds, and the registers behind them came 0.3 to 0.5 ns later than on the tree stage.
     - moderate
     - A buffer over the target at the largest size gets buffers among its far registers at the tree stage, and clock buffers over the fanout limit are twinned there. The repair's thresholds are as released.
     - Not closed. r39's repair made 17 clock edits, 14 of them in round 1, on the macros' clock pins and two lane branches. Its far buffers were placed by a macro's origin, 580 um from the clock pin, and now stand at the pins. With the macros on chains, no macro clock pin was over 0.18 ns at global route on trials e38 and e45, and the repair of the candidate r41 (``bc3f0f4``) added 5 clock buffers on three lane branches in round 1, none on a macro, and none in round 2 (runs/r41_candidate.rst). r42's repair did the same (5 buffers on three lane branches in round 1), and r43's added 2 on two lane branches and moved a lane's clock gate buffer back beside its gate in each of three rounds, which broke hold behind it (runs/r43_candidate.rst); the move now waits for 40 um, and r44's repair moved none and made the same 5 lane branch buffers as r42's in round 1. r45's repair made the same 5. A register over 200 um from its leaf driver now gets a far buffer at the tree stage (``bf1f9ae``): r46's repair still added 2, on two lane leaf nets whose far buffers stood across band3 from their drivers. Registers across a macro from their driver now move to a leaf of the same gate on their side (``d33240b``, trial e59, runs/t46_far_sink_trials.rst); r48 (``591d1ea``) made no clock edit in either of its two repair rounds (runs/r48_candidate.rst); it is not released, on port skew, so the row stays open until a release carries it
   * - C4
     - LVALID's setup window at its pin was release 1.0's worst setup (+0.0097 ns, slow corner). The flow's constraints false-path VDO and LVALID, so no stage before sign-off sees a tree that moves the DOTCLK divider's clock.
     - serious
     - The DOTCLK divider, its buffer and net and the two video registers are left as they are, and ``make tree-report`` reads the window at each corner in a session of its own.
     - ``make tree-report`` on r39's tree stage: LVALID +0.303 ns at the slow corner and +1.156 ns at the fast corner, each in a session of its own; r39's sign-off extraction +0.377 ns (slow), against release 1.0's +0.0097 ns; r41's +0.290 ns (slow); r42's +0.327 ns and r44's +0.342 ns (slow); r46's +0.338 ns (slow)
   * - C5
     - The record check of a candidate's own ``make signoff`` compares against the figures of the release before it, so a candidate that lowers power, area or wire length fails it (t19a: power_mw 42.874 against 61.848).
     - moderate
     - Release order as for 1.0: a candidate from one ``make signoff`` on a fresh clone, ``signoff run --record`` and ``--release`` on it, a release commit that adds only documents and records, and one ``make signoff`` of the release commit on a fresh clone, whose record check then passes.
     - t19a's ``make signoff`` failed its record check on power, cell area and wire length as expected (runs/t38_tree_trials.rst). r39, r41, r42, r44 and r46 failed their record checks on power, cell area and wire length, as expected. No candidate has met its targets (r46 came closest: its CLK registers' skew, 1.405 ns, is worse than release 1.0's 1.389 ns), so no ``--record``, release commit or rebuild of one has run

Recomputed and found to close: the context memory loop, decoding bandwidth at a
pattern width of 1, the HSYNC latency, the BIST cycle count, the host port
timing and the core size. The figures are derived in the plan.
