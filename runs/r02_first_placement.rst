First placement with scan chains
================================

The first run to detailed placement (variant ``base``, ``make place``,
5,217 scan flops in four chains of 1,304 flops) read in the functional mode
at the slow corner with placement parasitics::

    worst slack max -9.62
    tns max -3932.04
    u_core.u_spi.shift_out[0]$_DFF_NN0_/SCD  24.13  33.74  -9.62 (VIOLATED)
    u_core.u_collar_band0.captured[17]$_DFF_P_/SCD  7.94  14.27  -6.33 (VIOLATED)

Both worst endpoints were scan inputs fed directly from an HDATA pin. The
stitching script put the falling-edge SPI flops at the head of chain 0 and
started the other chains wherever the location order began, so in functional
mode the path from HDATA (12 ns after HCLK) into the first scan input became
an HCLK to SCLK or HCLK to CLK crossing, which no bound of one CLK period can
cover.

Fix
---

* Every chain now starts on an HCLK flop next to its HDATA pad, so the
  functional-mode path from the pin stays in the HCLK domain.
* The falling-edge flops (the eight SPI MISO register bits) and the two
  registers on DOTCLK_DIV are left out of the chains with scan enable and
  scan input tied low. A falling-edge flop after a rising-edge one takes its
  bit in the same cycle, and DOTCLK_DIV is made by divider flops that shift
  with the chains. Both lose scan observability; see the notes to the RTL
  owners in r04.

======  =============  =============  ===================
run     func WNS (ns)  func TNS (ns)  worst group
======  =============  =============  ===================
before  -9.62          -3932          SCLK (scan input)
after   -6.57          -4634          CLK (decoder logic)
======  =============  =============  ===================

The RTL in the working tree changed between the two runs (5,217 and 5,209
chained flops), so the TNS figures do not compare.
