Timing at placement
===================

Variant ``base``, two lanes, RTL as in the working tree after ba9913c, flow to
``3_place`` and then the flow's post-placement repair
(``3_6_place_repair_timing``). Timing is read by ``scripts/report_timing.tcl``
in each sign-off mode at the slow corner (1.08 V, 125 C, macro and pad
Liberty at that corner), with placement parasitics, ideal clocks except the
propagated DOTCLK_DIV and DOTCLK, scan flops in the netlist, 5% derates and
0.26 ns of setup uncertainty. These figures rest on the kit's SRAM Liberty and
on estimated wires; no clock tree or global route exists yet.

==========================  =========  =========  =========  =========
stage                       func WNS   func TNS   shift WNS  hold WNS
==========================  =========  =========  =========  =========
3_place (design repair)     -6.57 ns   -4634 ns   +3.42 ns   -0.59 ns
3_6 (timing repair)         -1.32 ns   -12.6 ns   +4.14 ns   +0.03 ns
==========================  =========  =========  =========  =========

The bist mode reads the same as func, since the BIST enables change no
timing arc of the SRAM views. 3_place holds 41,670 cells (642,118 um2), 3_6
42,300 cells (650,878 um2), macros aside.

Worst paths by clock after timing repair (func and bist)
--------------------------------------------------------

==========  ========  ==================================================
clock       slack     endpoint and cause
==========  ========  ==================================================
CLK         -1.32 ns  ``u_collar_gray2.fail``: the 64-bit compare of the
                      collar reads a single ``expected`` register that
                      synthesis shares between the four gray collars, and
                      ORs the result into the fail flag in the same cycle
CLK         -0.47 ns  ``u_parser.grid_x[28]``: ``fifo_valid`` gates the byte
                      accept, which fans out to every header field register
CLK         -0.31 ns  ``u_pattern_writer.pattern[7]`` and ``row[4]``
HCLK        +2.94 ns  ``u_host_fifo.hready``
SCLK        +7.76 ns  ``u_spi.request_wdata[0]`` (MOSI budget)
DOTCLK      +0.16 ns  LVALID and VDO window, with the forwarded clock
                      propagated
DOTCLK_DIV  +6.99 ns  ``u_drain.lvalid``
crossings   +4.66 ns  ``u_host_fifo.fifo_data[4]`` (HCLK to CLK bound)
==========  ========  ==================================================

Long paths before timing repair (func, 3_place)
-----------------------------------------------

Most of the 3_place figure is high fanout driven through chains of
``sg13g2_buf_1`` that design repair builds, which timing repair then
resizes. The units with the deepest logic are still worth a pipeline stage,
since the clock tree and routing will take back part of the margin:

=================  ========  =========  ==========================================
unit               worst     endpoints  cause seen on the worst path
=================  ========  =========  ==========================================
u_context          -6.57 ns  498        ``u_parser.decode_width`` compared and
                                        fanned out to the plane, cell and line
                                        counters in one cycle (40 stages)
u_grid             -6.40 ns  282        ``candidate_mg`` through the row clip to
                                        ``row_y_last`` (36 stages)
u_host_fifo        -5.35 ns  16         ``u_mq.renorm_shift`` through the pop to
                                        ``fifo_valid`` (38 stages)
u_pattern_fetch    -5.03 ns  418        ``queue_count`` to ``queue_head`` (29)
u_drain            -4.03 ns  186        ``u_band_ctrl.height_known`` to
                                        ``shift_word`` (34 stages)
u_gray_accum       -3.15 ns  95         ``decode_width`` to ``write_data``
u_bist marches     -3.02 ns  28         ``u_grid.state`` through the idle check
                                        to the march address
=================  ========  =========  ==========================================

Not checked
-----------

Clock tree, global and detailed routing, extracted parasitics and the fast
corner were not run. The global placer's routability estimate flags 19.7% of
its tiles as overflowed (``Total routing overflow: 1075.6``), which the first
global route must confirm or clear.
