Worst paths of r17
==================

From the full sign-off run of r17 (scripts of ``17fffe5``), sign-off's
timing/MODE/CORNER/setup.rpt and hold.rpt, read for this record. Each mode
is timed alone at each corner with sign-off's own extraction.

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - path
   * - setup, func and bist, slow
     - -0.975 ns (157 of 13,110 endpoints, TNS -66.56 ns)
     - u_decode.u_memory.gray_word[0] to u_render.u_pattern_fetch.pattern[3]
   * - hold, func, bist and shift, fast
     - -0.046 ns (2 endpoints)
     - u_render.u_drain.next_word[36] to banks[3].u_band_port.captured[37]/SCD
   * - setup, shift, slow; recovery and removal, every mode
     - met
     -

The worst setup path, excerpt (slow corner, times in ns)::

    clkbuf_4_0_1_clk_regs/X    0.2102   2.8451   306.7 fF
    clkbuf_5_1_0_clk_regs/X    0.4552   3.3003   393.1 fF
    clkbuf_6_3_0_clk_regs/X    0.5229   3.8233   415.9 fF
    clkbuf_7_6_0_clk_regs/X    0.5674   4.3907   308.8 fF
    clkbuf_leaf_833_clk_regs/X 0.3652   4.7559
    gray_word[0]/CLK                    4.7627   launch
    gray_word[0]/Q             0.5414   5.3041
    channel_port_gray_1012464/X         5.8398
    _58483_/Y (nand3_1)        1.4522   9.0728   105.1 fF
    pattern[3]/D                       11.9859   arrival
    pattern[3]/CLK                     11.4263   capture, 2.746 ns after its edge
    slack                              -0.9748

Diagnosis. The launch register's clock arrives 2.02 ns after the capture
register's. The tree's branch towards the gray column has four buf_16
stages on 300 to 416 fF each (0.46 to 0.57 ns apiece), and the tree
builder does not balance it against the other branches. The same branch
sets the shift mode's port skew (gray_word[159] at 4.544 ns against a mean
of 3.14). The data path itself takes 6.68 ns of the 8.68 ns period, with
single-strength nand3 cells on 47 to 105 fF wires that the repair did not
size up.

Next steps, not yet run: balance the tree (shorter top-level wires, or the
register tree's leaves at the gray column given less latency), then let the
post-route repair size the data path.
