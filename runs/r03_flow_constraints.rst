Timing repair at placement and the flow constraints
===================================================

The flow optimizes against one constraint set for all modes
(``constraints/jbd_flow.sdc``), with TEST and SE free so that the clock muxes
pass both clocks and the merged-domain hold paths of scan capture are
repaired. The first post-placement timing repair
(``3_6_place_repair_timing``) stopped early on paths that no delay can meet::

       0* | ... |  -33.322 |    -1505.4 |    -9483.6 |   6056 | u_core.u_spi.request_wdata\[0\]$_DFFE_PN0P_/D
    final | ... |  -33.239 |    -1058.7 |    -4300.7 |   4059 | u_core.u_spi.request_wdata\[0\]$_DFFE_PN0P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

With TEST free the SPI registers also run on CLK through their clock mux, so
MOSI, 40 ns after SCLK, became an SCLK to CLK crossing bounded at 8.68 ns.
The same holds for HDATA, HVALID and CSn into CLK, and for CLK into HREADY
and MISO.

Fix
---

The flow constraints cut the port paths into CLK and from CLK to HREADY and
MISO. They are test-mode paths, and the shift mode judges them at 25 MHz. The
sign-off modes are unchanged.

=======  ===============  ==============  ==============
run      flow WNS (ns)    flow TNS (ns)   violating ends
=======  ===============  ==============  ==============
before   -33.24           -4300.7         4059
after    -2.20            -19.5           90
=======  ===============  ==============  ==============

After the fix the worst flow endpoint is LVALID, whose window the flow reads
before the clock tree is built.
