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
