# JBD halftone decoder chip

The JBD chip renders JBIG2 halftone regions for a 50 ppm, 600 dpi mono laser
printer. A formatter writes pattern-dictionary and halftone-region segments into
a byte-wide host port; the chip decodes them with an MQ arithmetic decoder into
eleven on-chip SRAMs, composes the patterns into 12-line half-bands and streams
finished lines to the engine's video input. It is built in IHP SG13G2 at
115.2 MHz, with the kit's standard cells, SRAM macros and I/O pads in a 48-pad
ring, from SystemVerilog RTL to layout on OpenROAD-flow-scripts with our own Tcl
hooks.

![Placed floorplan](doc/layout_placed.png)

The picture is the globally and detail-placed chip of run `place-lanes2`
(runs/place-lanes2.rst): pattern memories along the north edge, the gray-image
column in the west with the context memory, the band memories in the east by
the video pads, and the empty 400 x 400 um keep-out in the northeast corner.

**Status: SIGNOFF OPEN, not signed off.** The design is placed but not routed;
the bench, clock tree, routing and sign-off items that are still open are listed
below and in `tb/pending` and `signoff/pending`.

## Targets and measured results

Figures come from the commit named in the run record of each row.

| target | specification | measured | run |
|---|---|---|---|
| CLK | 115.2 MHz (8.68 ns), slow corner with 5% OCV, 0.26 ns setup uncertainty | placed, before timing repair: WNS -6.31 ns on CLK (-9.62 ns over all groups), TNS -3,932 ns; not met | place-lanes2 |
| decision rate | at most 2.0 cycles per decision | 2.000 (differential over a 65,536 and a 32,768 decision dictionary; 265 cycles of fixed setup per segment) | bench workload |
| cell rate | at most 32 cycles per 16 x 16 cell at four lanes | 19.08 cycles with two lanes, 9.5 at four-lane equivalence | bench workload |
| lanes | 2 to 4, nearest 31,000 cells | 2 | synth-lanes |
| HSYNC to first dot | at most 10 CLK cycles plus margin | 8 | bench workload |
| BIST run | at most 8,000 cycles | 5,148 | bench bist |
| cells | about 31,000 (estimate of the requirements) | 44,314 standard cells with two lanes, 46,259 with four | synth-lanes |
| core | square, 53% starting utilization | 2,086.56 um side, 52.2% by the specification's definition | place-lanes2 |
| pads | 48: 26 signal, 6 VDD, 6 VSS, 5 IOVDD, 5 IOVSS | 48 as doc/pads.csv | floorplan check |
| setup/hold in func, bist, shift at slow and fast | no violation | not yet measured after a clock tree | open |
| IR drop, EM, DRC, LVS, seal ring, fill | per specification | not yet run | open |

## What is closed and what is open

Closed in this commit:

- Specification (doc/plan.rst, doc/interface.rst), design review table
  (doc/design_review.rst) and integration notes (doc/integration.rst).
- Reference model, MQ encoder and 17 generated test cases (model/,
  tests/gen_cases.py, tests/cases/).
- Full RTL of every unit of the plan, with all eleven macros, clock cells and
  synchronizers behind wrappers and all 48 pads (rtl/).
- Self-checking top-level testbench with nine runs (tb/).
- Constraints by mode, ORFS configuration and own hooks for the pad ring,
  floorplan, keep-out, power grid and scan (constraints/, flow/).

Open:

- Bench runs that fail against the specification, each in `tb/pending` with
  its reason.
- Timing at placement is far from the 8.68 ns target (runs/place-lanes2.rst
  names the paths: the decoder's context former, the grid generator, pattern
  fetch, the BIST march counters and the host FIFO read side).
- Clock tree, routing, GDS, seal ring, fill and the full sign-off have not been
  run. Coverage and mutants are not in CI yet, because no bench run passes.

## Build and test

The project needs the machine's `signoff` command (the sign-off tool),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`. Only a `SIGNOFF PASS` from `signoff` counts as signed off.

The test command is `.ci/run`. It installs pytest, runs the model tests, checks
that the committed cases match their generator, runs
`signoff run signoff/jbd_chip.toml --only lock,design,bench`, and runs the flow
through global placement with the floorplan and constraint checks and
`signoff run --early` on the placed database (`make ci`).

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make signoff`.
