t46: far registers of the lanes' gated leaves (trials e58 and e59)
==================================================================

Tree-stage trials on r35's placement at 4 threads (CPUs 8 to 11 and 11 to
14), each through ``make tree-report`` (placement estimate, the workload
activity of r35) and e58 through global route and its clock report.

Why
---

On r42, r44 and r45 the post-route repair's only clock edits were 5 buffers
on the same three leaf nets, behind the write and operand gates of lanes[0]
and the write gate of lanes[1]: pins at 0.18 to 0.48 ns at the slow corner,
against the repair's threshold of 0.18 ns. On r44's global-route database
each of the three nets had one register 208 to 306 um from its driver
(``sg13g2_buf_8`` or ``sg13g2_buf_16``), and r44's routed wire of the first
was 687 um for a half perimeter of 349 um, where the tree stage had kept
every pin under its 0.10 ns target. Ten leaf nets of r44 have a register
more than 150 um from the driver, five more than 200 um; the repair
buffered none with all of its registers within 200 um.

e58: far by distance (``bf1f9ae``)
----------------------------------

A register more than ``CLOCK_SINK_REACH`` (200 um) from its leaf driver is
a far sink whatever its estimated slew, and gets a buffer among its
neighbours. The first sizing round found 23 such pins and added 19 far
buffers on 16 nets (e57: 11 on 8 nets). Every insertion delay, skew and
lead of the tree equals e57's within 0.006 ns (band2's lead 1.247 against
1.253 ns); the clock network estimate is 19.950 mW (e57: 19.922). Global
route: no overflow; CLK registers 2.265 / 2.568 / 4.069 / 1.804 ns on the
global-route estimate (e57: 2.246 / 2.729 / 4.037 / 1.791).

Built as r46. Its repair still buffered two of the three nets in round 1
(lanes[0]'s and lanes[1]'s write gates, 0.30 and 0.19 ns at the registers
by the driver). Read on r46's routed database after round 1
(``5_2_route.odb``, the net's wire and the placement of its loads): the
driver of each stands just south of band3 and its far buffer just north of
it (206 and 218 um apart), and the two nets took 727 and 800 um of wire
round the macro. The far buffer had moved the register's pin load across
the macro, not the wire.

e59: registers across a macro (``d33240b``)
-------------------------------------------

Before the sizing, a register that no L-shaped wire reaches from its leaf
driver clear of the macros moves to the nearest leaf of the same clock
gate, multiplexer or pad that does reach it clear of them, within 200 um
and under the fanout limit of 8. The step's own lines:

* lanes[1] ``write_bank`` to another leaf of its write gate, 12 um from
  its driver; lanes[0] ``write_addr[7]`` likewise, 10 um;
* lanes[0] ``op_offset[2]`` and ``op_offset[4]`` to another leaf of its
  operand gate, 194 and 192 um;
* two band port capture registers (banks[2] and banks[3]) to CLK leaves
  41 and 59 um away;
* ten registers of the HCLK multiplexer's tree (host FIFO synchronizers,
  HCLK reset synchronizer) are across a macro from their leaf and have no
  other leaf of that multiplexer nearby; they stay, and the distance rule
  applies to them.

Then the distance rule found 17 pins and added 15 far buffers on 12 nets.
Every figure of the tree report equals e58's within 0.008 ns (band0's hold
at its inputs 0.859 against 0.870 ns); clock network estimate 19.932 mW.
Built as r47.

r47 and the global route
------------------------

r47, ``make signoff`` of ``d33240b`` on a fresh clone (CPUs 0 to 7, from
21:27 UTC), stopped at global route at 21:50: the main route ended with no
overflow, repair_design added 97 buffers in 89 nets, the legalizer moved a
cell by 214 um, and the incremental route that followed ended with overflow
of 1 (capacity 21, usage 22) in five gcells at x = 1656 to 1663 um, y = 1224
to 1332 um, the west end of the channel between band2 and band3, where the
band column's channel ports enter it; the flow stopped on GRT-0116. Trial
e59 (the same flow at 4 threads) had passed. ``591d1ea`` lets the stage's
incremental routes end congested and unmarks marked guides before detailed
routing. Its global route run again on r47's tree stage (variant r47g, 8
threads, CPUs 8 to 14) printed GRT-0115 as a warning at the same route,
the later incremental routes ended clean, and no guide was marked
(``post_global_route: 0 congested guides on 0 nets unmarked``).

e60 and e61: two ideas for r46's late branch, not committed
-----------------------------------------------------------

* e60: every tree buffer within 25 um of a macro's upper or lower edge (or
  on a macro) moved to 25 um from it (224 buffers). The CLK registers'
  figures on the tree stage stayed within 0.01 ns of e59's and the leads
  within 0.05 ns, and its global route still had 11 clock
  nets with guides over twice their half perimeter plus 200 um (e58: 12),
  the same long ones among them. Not kept.
* e61: the capture delays' bound at 2.85 ns instead of 2.95 ns (880 delay
  and split buffers against 917). The CLK registers' latest on the tree
  stage rose to 3.021 ns (e59: 2.963), gray0's and gray1's leads fell by
  0.08 ns, and the other leads stayed. Not kept.

On r46 the CLK registers arrive at sign-off 0.033 ns later than on its tree
stage on average (sd 0.157 ns, 5,199 clock pins; ``make tree-report`` rows
against the clock report on sign-off's slow SPEF), and 0.65 to 0.68 ns later
on one branch alone, the drain's registers and band2's port capture
registers behind ``clkbuf_4_10_0`` and ``clkbuf_6_41_0``
(runs/r46_candidate.rst). That branch sets the CLK registers' latest
arrival and skew.
