Port timing assertions in the testbench
=======================================

Three multicycle paths of the mission constraints lie inside one clock family
and rest on an assumption about the pins. We check that assumption in the
testbench, on every run, with two pin monitors in ``tb/jbd_tb.sv`` (section
PORT TIMING ASSERTIONS). A violation is reported with ``$error`` and also
counted as a bench error, so the run ends without BENCH PASS. Both monitors
start once the bench has powered up, that is once RSTn has acted through every
reset net and TEST has fallen.

.. list-table::
   :header-rows: 1

   * - constraint (mission constraints)
     - assumption
     - assertion
   * - ``set_multicycle_path -hold 1 -from [get_ports CSn] -fall_to [get_clocks SCLK]`` (SPI PORT)
     - CSn changes at least 25 ns after the last falling SCLK edge, and the first rising edge of a frame comes at least 25 ns after CSn falls
     - at every CSn edge the last falling SCLK edge lies 25 ns or more before it, and after CSn falls the next rising SCLK edge lies 25 ns or more after it
   * - ``set_multicycle_path -setup 0`` and ``-hold -1`` from DOTCLK_DIV to VDO and LVALID (VIDEO PORT)
     - VDO and LVALID are launched by the DOTCLK_DIV edge that also makes the DOTCLK edge
     - VDO and LVALID change only in a simulation time step with a rising edge of the DOTCLK pin, or in the step in which RSTn falls

The RTL has no delays, so "the same edge" becomes "the same time step". Inside
one step the order of events is free, and a netlist may update VDO before
DOTCLK. Each suspect change is therefore judged one time step (1 ps) later. The
CSn check works the same way, so an SCLK edge in the very step of a CSn edge
counts as 0 ns. RSTn is allowed as a second cause for the video outputs,
because the reset synchronizers clear VDO and LVALID asynchronously when RSTn
falls. That arc is a reset path and is not covered by the video multicycles.
The previous video check in the engine model judged only while RSTn was high
and in event order, and it was replaced by this one.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/jbd_chip.toml --only bench,coverage -j 4``
     - bench 14 of 14 items passed, coverage 3 of 3 (98.04% lines, 96.19% branches)
   * - own Verilator build with ``--assert``, the nine runs from zeros
     - 9 of 9 BENCH PASS, the same check, line and frame counts as before
   * - the same build, ``+verilator+rand+reset+2`` with ``+verilator+seed+1`` to ``3``
     - 27 of 27 BENCH PASS

Seen to fail
------------

Three local copies of ``tb/`` were built with the same flags and run with
``+test=registers``. None of them is committed.

.. list-table::
   :header-rows: 1

   * - copy
     - edit
     - first report
   * - CSn raised early
     - the SPI driver waits 10 ns instead of 25 ns after the last falling edge and adds no trailer
     - ``CSn went to 1 10.000 ns after the last falling SCLK edge`` at 910 ns
   * - SCLK started early
     - the SPI driver's ``lead`` set to 10 ns
     - ``SCLK rose 10.000 ns after CSn fell`` at 110 ns
   * - video against the wrong edge
     - the monitor takes its DOTCLK time from the falling edge
     - ``VDO/LVALID changed to 1/1 at 406046.060 ns, away from a DOTCLK rising edge``

Each run stopped at the first ``$error`` with exit code 1. The sign-off builds
the bench without ``--assert``, so the second copy was also built without it,
and it stopped in the same way. The two same-step
cases (an SCLK edge in the step of a CSn edge) were not made to fail on their
own.

Commands
--------

The own build uses the sign-off's bench flags, adds ``--assert`` and takes the
kit cell models that the sign-off writes into its bench folder
(``bench/models.sv``)::

   taskset -c 0-3 signoff run signoff/jbd_chip.toml --only bench,coverage -j 4 --out build/so_bench3

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
     --prefix Vbench --top-module jbd_tb -o bench --x-initial unique --x-assign unique \
     --assert --Mdir OBJ -j 4 -CFLAGS -O1 -Irtl -I. build/so_bench3/bench/models.sv \
     RTL_FILES tb/jbd_tb_host.sv tb/jbd_tb_spi.sv tb/jbd_tb_engine.sv tb/jbd_tb.sv

   OBJ/bench +verilator+rand+reset+2 +verilator+seed+SEED PLUSARGS +period_ns=8.68

``RTL_FILES`` are the files of design.json in their order, and ``PLUSARGS`` is
each entry of the bench's plusargs there.
