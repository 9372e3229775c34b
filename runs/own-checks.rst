Gate-level checks of our own
============================

Three checks in ``flow/own_checks.mk`` run beside the sign-off command. None of
them repeats a sign-off check. They cover three gaps: sign-off does not trace
scan chains, it simulates in two states only, and it writes the power grid's
currents without judging them against the DC current limits. The scan and
four-state runs below used the placed netlist, written from ``3_place.odb``
(commit ``9351003`` of the flow, run on three threads), and the netlist after
the clock tree (``4_cts.odb``). No routed or final netlist existed yet.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - input (variable, default)
   * - ``scan-sim``
     - ``scripts/scan_shift_sim.py``, ``tb/scan/``
     - ``SCAN_NETLIST``: ``6_final.v``, else ``3_place.v`` written from ``3_place.odb``
   * - ``xprop-sim``
     - ``scripts/xprop_sim.py``, ``tb/xprop/``
     - ``XPROP_NETLIST``: as above
   * - ``em-check``
     - ``scripts/em_check.py``
     - ``EM_CURRENTS``: ``build/signoff/jbd_chip/ir/*.current.csv``; ``EM_ODB``: ``6_final.odb``; ``EM_NETS``: VDD, VSS

Scan shift simulation
---------------------

The script reads the flat netlist and traces each chain from its scan input
pad (HDATA[0] to HDATA[3]). It follows the SCD pins through buffers and
inverters up to input A1 of the chain's scan output mux, and from the mux to
its pad (HREADY, MISO, IRQ, BUSY). On the way it checks that every chain flop
takes its SCE from the SE pad and that each mux select comes from TEST. A net
that reaches no scan input, or more than one, fails the trace. So do a loop,
a chain count other than four and a length spread over ten flops.

The testbench holds TEST and SE at 1, RSTn at 1 and HCLK and SCLK at 0, so
every domain runs on CLK at 25 MHz as in the shift constraints. It shifts
288 bits into all four chains at once. The bits are pairs and alternation
(0011 0101 ...), 64 ones, 64 zeros and an LFSR sequence of its own for each
chain. A bit taken at rising edge n must appear at the scan output after edge
n + L - 1, where L is the traced length. Outputs are compared with ``!==``, so
an X or a Z fails as a mismatch. Every flop starts at X, so a chain that is
shorter or longer than traced also fails.

We chose Icarus with the kit's cell, pad and SRAM models for the shift as
well, so that X and Z count there too. A full run takes about 18 s.

.. list-table:: Chains of the placed netlist (the same after the clock tree)
   :header-rows: 1

   * - chain
     - scan in
     - scan out
     - flops
     - result
   * - 0
     - HDATA[0]
     - HREADY
     - 1344
     - 288 bits correct
   * - 1
     - HDATA[1]
     - MISO
     - 1344
     - 288 bits correct
   * - 2
     - HDATA[2]
     - IRQ
     - 1344
     - 288 bits correct
   * - 3
     - HDATA[3]
     - BUSY
     - 1345
     - 288 bits correct

The trace matches the stitching log of the flow (1344, 1344, 1344, 1345). Of
5,387 scan flops, 10 are outside the chains, as the scan replacement script
intends: ``u_drain.vdo`` and ``u_drain.lvalid`` on DOTCLK_DIV, and
``u_spi.shift_out[7:0]`` on the inverted SCLK. Both netlists gave
``SCAN PASS``.

Four-state simulation after reset
---------------------------------

The netlist runs with the kit's own models (``sg13g2_stdcell.v``,
``sg13g2_io.v`` and the SRAM models with ``FUNCTIONAL``) and no
initialisation. The testbench first checks that at least one of HREADY, BUSY
and DOTCLK is still X before reset. RSTn then falls at 20 ns, with CLK at 8.68 ns and HCLK
at 20 ns running, and is held for exactly its minimum of 100 ns. TEST, SE,
HVALID, HSYNC and TOP stay at 0 and CSn stays high. The testbench
then runs 10 us and reads the ID register once over SPI at 20 MHz.

These outputs are sampled at every falling CLK edge from the last CLK cycle
of reset on:

* HREADY, IRQ, BUSY, VDO, LVALID and DOTCLK must be 0 or 1. Each has a
  defined value in and after RSTn in the ports and registers note (section
  Resets), and none is ever high impedance.
* MISO must be exactly Z while CSn is high and 0 or 1 while CSn is low,
  because the pad is three-state and is enabled only while CSn is low (TEST
  is 0). The ID read drives CSn low and puts the data byte on MISO.

It also checks the values during reset (HREADY 0, IRQ 0, BUSY 1, VDO 0,
LVALID 0, DOTCLK 0, MISO Z), the ID value 0x4A, and that HREADY rises within
5 us of RSTn rising. On both netlists the run printed::

    at the end of reset: HREADY 0 IRQ 0 BUSY 1 VDO 0 LVALID 0 DOTCLK 0 MISO z
    ID read as 4a
    HREADY rose 4272.1 ns after RSTn rose
    1142 samples from 111 ns to 10020 ns
    XPROP PASS

Icarus and a delay on Q
-----------------------

In the kit's models a flip-flop's output is a UDP that changes in the same
time step as its clock edge. Behind a zero-delay clock tree, a flop deeper
in the tree then sees its neighbour's new value and a scan bit is lost. Both
scripts therefore compile a copy of ``sg13g2_stdcell.v`` under
``build/own/*/`` in which ``buf (Q, ...)`` and ``buf (Q_N, ...)`` carry a 10 ps
delay. No file of the kit is changed or committed. With the kit's model as it
stands, the placed netlist still passed, since it has no clock tree. The
netlist after the clock tree failed::

    SCAN FAIL: 511 of 1152 checked bits wrong
    mismatch chain 1: bit 0 came out as 1 after 1344 edges, 0 expected

With the delay it passed.

Electromigration of the power grid
----------------------------------

The ir check of sign-off writes ``ir/NET.current.csv`` with OpenROAD's
``analyze_power_grid -enable_em``. It has one line for each resistor of the
grid, with the layer and location of both nodes and the current in amperes.
The script reads the DCCURRENTDENSITY of each layer from the technology LEF. Routing layers carry
it in mA per um of width, and the cut layers in mA per cut (0.4 for Via1 to
Via4, 1.4 for TopVia1, 10 for TopVia2). The file has no widths, so the script
dumps the net's wires, vias and pin shapes from the database with OpenROAD's
Python, and then matches the two:

* A segment on one layer takes the width of the shape that holds both of
  its nodes, across the segment's direction. Where no single shape holds
  both (at pads and macro pins), the narrower of the two shapes is used.
* A via segment takes the via arrays under either node, else those between
  the nodes, because OpenROAD puts the node of each metal on that metal's own
  node grid. Segments that reach the same arrays share their cuts.

A missing file for VDD or VSS, an unread header or line, a layer without a
limit and a segment on no shape of its net all fail the check.

No current file of sign-off exists yet. The parser was written to the header
that OpenROAD writes for ``analyze_power_grid -enable_em``, and was run on
files that we produced that way from ``4_cts.odb`` (slow corner, default
activity, no sources named). These figures therefore show only that the check
runs. They are not the sign-off load::

    VDD    Metal5        0.1931    2.00   9.7%  line 241276 (2523.0, 935.5)-(2523.0, 976.0), 1.00 um [mA/um]
    VSS    Metal1        0.1495    1.00  14.9%  line 151337 (1888.06, 1746.692)-(1888.28, 1746.36), 0.26 um [mA/um]
    EM PASS

Each check seen to fail
-----------------------

The spoiled netlists were made from ``3_place.v`` and kept under
``build/own/bad/``:

::

    N=build/flow/results/ihp-sg13g2/jbd_chip/base/3_place.v
    perl -0pe 's/(last_group\[2\]\$_DFFE_PN0P_ +\([^;]*?)\.SCD\([^)]*\)/$1.SCD()/s' $N > build/own/bad/cut_link.v
    perl -0pe 's/(queue_tail\[159\]\$_DFFE_PN0P_ +\([^;]*?)\.CLK\(clk\)/$1.CLK(scan_hold_low)/s' $N > build/own/bad/stopped_clock.v
    perl -0pe 's/(u_host_fifo\.hready\$_DFF_PN0_ +\([^;]*?)\.RESET_B\([^)]*\)/$1.RESET_B()/s' $N > build/own/bad/lost_reset.v

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - check
     - bad input
     - result (exit 1 in each case)
   * - scan-sim
     - SCD of the 701st flop of chain 1 left open (``cut_link.v``)
     - ``SCAN FAIL: chain HDATA[1]: after u_core.u_render.u_band_ctrl.band_first[0]$_DFFE_PN0P_ (700 flops) net u_core.u_render.u_band_ctrl.band_first[0] reaches nothing``
   * - scan-sim
     - clock of the 701st flop of chain 3 tied low (``stopped_clock.v``). The trace passes, and the flop stays X
     - ``mismatch chain 3: bit 12 came out as x after 1345 edges, 0 expected`` ... ``SCAN FAIL: 288 of 1152 checked bits wrong``
   * - scan-sim
     - testbench told L - 1 or L + 1 for chain 0 (vvp run by hand)
     - ``SCAN FAIL: 88 of 1152 checked bits wrong`` in both cases
   * - xprop-sim
     - RESET_B of the HREADY register left open (``lost_reset.v``)
     - ``unknown output at 4392.08 ns: HREADY is x`` ... ``HREADY did not rise within 5000 ns of RSTn rising``, ``XPROP FAIL: 650 errors``
   * - em-check
     - ``tests/cases/em/fail``: Metal5 at 2.73 mA/um, TopVia1 at 2.0 mA a cut, Via1 at 0.45 mA a cut
     - ``VDD: 3 segments over their limit``, ``EM FAIL``
   * - em-check
     - ``tests/cases/em/bad_line``: a line with six fields
     - ``EM FAIL: tests/cases/em/bad_line/VDD.current.csv:3: line not read``
   * - em-check
     - no ir run yet (``make em-check``), and the passing case given without a VSS file
     - ``EM FAIL: build/signoff/jbd_chip/ir/VDD.current.csv is missing``, ``EM FAIL: no current file for VSS``

The passing case ``tests/cases/em/pass`` gives ``EM PASS``, with the highest
use at 75% (Via1). The cases run with
``scripts/em_check.py --nets VDD --shapes tests/cases/em/shapes.txt -- tests/cases/em/CASE/VDD.current.csv``.

Open
----

* All three checks still have to run on the final netlist and database. The
  EM check also needs the current files of a routed sign-off run. Its parser
  has seen only files that we wrote with OpenROAD, not sign-off's own. A
  route of the same database in this worktree stopped at once in global
  routing (``[ERROR DRT-0302] Unsupported multiple pins on bterm BUSY``), so
  no routed database was made here.
* Only VDD and VSS are judged, since the limit in the specification covers
  the core grid. IOVDD and IOVSS have no special wires in the database, only
  the pins of the pad cells (219 each on the CTS database).
* The via rule takes DCCURRENTDENSITY of a cut layer as mA per cut, as the
  IHP figures imply. The LEF syntax also allows mA per square um there. With
  that reading the limits would be far lower (0.4 mA/um2 is 0.014 mA for a
  Via1 cut).
* A segment between two shapes is held to the narrower one. On the CTS
  database this makes short Metal1 pieces at cell pins (0.26 um) the worst
  Metal1 figures. That is pessimistic, but it was still at 15% of the limit.
* The scan simulation checks shift only. Capture (SE at 0 for one cycle) is
  not simulated.
