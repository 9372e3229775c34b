ECO rounds on the clean-checkout chip (r22, r23, r24)
====================================================

The clean-checkout build of ``043fd7a`` (runs/r21_repair_in_place.rst)
reached sign-off with setup at -0.670 ns, hold at -0.170 ns and a shift
port skew of 1.707 ns. This record covers three scripted rounds of the
post-route repair on its routed database, each the stage alone
(``make eco-route``) followed by fill, GDS and the sealed GDS
(``make final sealed-gds``; one target, ``make eco``, since ``5a42852``),
at 7 threads, each on the previous round's routed database:

.. list-table::
   :header-rows: 1

   * - round
     - scripts
     - what it added
     - repair's own extraction (sign-off's factors), before / after
   * - r22
     - ``a94fbc0``
     - 1 clock twin, 3 far-sink clock buffers, 25 slow-driver buffers,
       1 fanout buffer, 8 cells sized up, 6 pin swaps, 1 hold delay cell;
       140 nets changed
     - -0.666 / +0.021 ns
   * - r23
     - ``5a42852``
     - 9 clock gate output buffers, 2 slow-driver buffers, 38 cells sized
       up, 5 pin swaps, 37 hold buffers; 169 nets changed
     - -1.284 / +0.061 ns
   * - r24
     - ``e420ba9``
     - 2 clock multiplexer output buffers (HCLK, SCLK), 1 cell sized up,
       2 pin swaps, 1 hold buffer; 12 nets changed
     - +0.061 / +0.118 ns

Why a second round gains
------------------------

The first round (inside the route stage) repairs timing on a database in
which some 200 new buffers stand unlegalized and unrouted, so its
estimates of their nets are not the routes that follow; on the release
build it ended at -0.670 ns. Run again on the routed chip, with every net
extracted, the same repair needed 8 resizes and 6 pin swaps to reach
+0.021 ns (r22).

Clock gates and multiplexers (r23, r24)
---------------------------------------

Read from the release's sign-off reports (slow corner): lane 1's write
clock gate (sg13g2_slgcp_1, the kit's only size) drove 260 fF to its
tree's root at 1.63 ns of slew, 1.39 ns of delay, and the lane registers
were clocked at up to 4.50 ns against a mean of 2.80 ns; band3's collar
capture gate drove 109 fF in 0.93 ns, which made its capture clock 0.88 ns
later than the band port's launch clock, the hold miss. The tree builder
puts each gated tree's root at the centre of its sinks, away from the
gate. r23 puts a sg13g2_buf_16 beside each gate whose output reaches a
load over 20 um away (9 of 18 gates). Its sign-off then found the HCLK
multiplexer, in shift mode on CLK, driving 237 fF at 0.76 ns of slew
(0.96 ns of delay), with the host FIFO's HCLK registers at up to 4.18 ns
against a mean of 2.74 ns (port skew 1.443 ns); r24 buffers the two clock
multiplexers the same way.

Sign-off of r23
---------------

``signoff run signoff/jbd_chip.toml`` (every group, 7 threads) on r23,
with the pending list of ``5a42852``: setup, hold and clock slew met in
every mode and corner, so their pending rows failed with 'remove the row'.
Shift port skew 1.443 ns (10 of 5,385 port registers over, all in the host
FIFO's HCLK side). Electrical: only the MISO pad (pending). IR drop, grid,
antenna, LVS (26 of 26) and gate-level simulation passed.

Sign-off of r24
---------------

``signoff run signoff/jbd_chip.toml`` (every group, 7 threads) on r24, with
the pending list of ``ea1c926`` (the rows for setup, hold, clock slew and
port skew removed): SIGNOFF FAIL, and the only failed group was
``record``, since runs/signoff.csv still held r17's figures (setup
-0.975 ns, power 63.6 mW). Every other group passed or failed only under a
pending row. runs/signoff.csv now holds r24's figures, and the run was
repeated in full at ``c9c449f`` (11 threads): **SIGNOFF OPEN**, 27
groups passed (record 23 of 23 among them), open: mutants, routing
(top_layer), drc (NW.b1) and electrical (MISO), each under its pending row;
not applicable: frozen, rebuilt, levels.

.. list-table::
   :header-rows: 1

   * - item
     - slow
     - typical
     - fast
   * - setup, func and bist (worst of all groups; worst on CLK)
     - +0.003 ns (LVALID output, DOTCLK); +0.118 ns
     - +0.626 ns
     - +0.983 ns
   * - setup, shift
     - +6.860 ns
     - +7.413 ns
     - +7.671 ns
   * - hold, every mode
     - +0.247 ns
     - +0.137 ns
     - +0.048 ns

Clock slew 139 ps at worst (limit 150); shift port skew 1.062 ns (limit
1.2); clock skew 1.756 ns; IR drop 1.20% (14.37 mV); LVS 26 of 26;
gate-level simulation 18 of 18; antenna and grid pass; power 61.8 mW;
4,407,333 um of wire, 392,554 vias, 51,328 placed cells, 56.3% utilisation
(sign-off's figure). Open under pending rows: the MISO pad load, NW.b1,
mutants, top_layer ('tool:').

Worst paths of each mode (sign-off's setup and hold reports, r24; slack in
ns, path group, start and end):

::

  func and bist, slow, setup   0.0029  DOTCLK  u_drain.lvalid -> LVALID
                               0.0882  DOTCLK  u_drain.vdo -> VDO
                               0.1181  CLK     u_parser.decode_gray -> u_gray_accum.write_data[63]
  func and bist, slow, hold    0.2468  CLK     u_collar_ctx_a.captured[20] -> u_collar_ctx_a.byte_mismatch[2]
  func and bist, fast, hold    0.0476  CLK     u_band_ctrl.next_line_end[16] -> u_band_ctrl.job_band_top[16]
                               0.0588  CLK     lanes[1].op_high -> lanes[0].op_bank
  shift, slow, setup           6.8598  async   RSTn -> u_spi.shift_out[2]
  shift, fast, hold            0.0476  CLK     u_band_ctrl.next_line_end[16] -> u_band_ctrl.job_band_top[16]

Own checks on r24 (``make own-checks`` with sign-off's current files): scan
shift through the four chains, four-state simulation, electromigration and
the top-layer check all pass.

r25: the rows against a macro's N-well edge (stopped)
-----------------------------------------------------

The NW.b1 marker at (2036.66, 753.30) stood on r17, the clean checkout and
r24 alike: two sg13g2_buf_8 of the placement repair (``wire7132``,
``wire7120``) in the R0 row from 748.44 to 752.22 um, under band1 (R0,
lower edge at 754.22 um, 2.0 um halo). Of the eleven macros only band1 and
gray1 (both R0) have an R0 row directly beyond their halo. Commit
``59b769b`` gives each such row a hard placement blockage along the macro
and leaves its cells free in the post-route repair's legalization.

r25 = ``make eco`` on r24 with it, 4 threads: both rows blocked (ROW_102_2
under band1, ROW_86 under gray1), 299 cells moved out (no placement
failure, largest move 60.6 um), 492 nets changed; the detailed route ended
at 0 markers and two antenna rounds (31 and 2 diodes) at 0 antenna
violations. The stage then stopped before its last extraction and before
writing its database, with ``Error: eco_route.tcl, 504 invalid command name
"not"``, a line inside a comment: the script file had been changed (commit
``bcddfdb``, one log line) while the run was reading it. r25 has no
database and no sign-off; the row blockage is in the post-route repair but
has not been judged by sign-off.
