# JBD halftone decoder chip

The JBD chip renders JBIG2 halftone regions for a 50 ppm, 600 dpi mono laser
printer. A formatter writes pattern-dictionary and halftone-region segments into
a byte-wide host port; the chip decodes them with an MQ arithmetic decoder into
eleven on-chip SRAMs, composes the patterns into 12-line half-bands and streams
finished lines to the engine's video input. It is built in IHP SG13G2 at
115.2 MHz, with the kit's standard cells, SRAM macros and I/O pads in a 48-pad
ring, from SystemVerilog RTL to layout on OpenROAD-flow-scripts with our own Tcl
hooks.

![Placed chip](doc/layout_placed.png)

The picture is the placed chip of run r06 (commit `0fe2cb5`,
runs/r06_placement_after_rtl_fixes.rst): pattern memories along the north
edge, the gray-image column and the context memory in the west, the band
memories in the east by the video pads, and the empty 400 x 400 um keep-out in
the northeast corner. doc/floorplan.png shows the same floorplan as blocks.

**Status: SIGNOFF OPEN, not signed off.** The chip is synthesized and placed
at full size; the clock tree, routing, GDS and the full sign-off have not been
run. Figures below come from commit `0fe2cb5` unless a row names another run.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| CLK 115.2 MHz (8.68 ns) at placement | WNS no worse than about -0.43 ns, slow corner, 5% OCV, 0.26 ns uncertainty, scan flops | func and bist WNS -1.48 ns, TNS -2.14 ns, 7 endpoints (one memory-enable path); shift +4.68 ns; hold +0.02 ns; not met | r06 |
| decision rate | at most 2.0 cycles per decision | 2.000 (difference of a 65,536 and a 32,768 decision dictionary); 265 cycles of setup per segment | bench workload |
| cell rate | at most 32 cycles per 16 x 16 cell at four lanes | 19.08 cycles with two lanes, 9.54 scaled to four | bench workload |
| lanes | 2 to 4, nearest 31,000 cells | 2 | synth-lanes |
| HSYNC to first dot | at most 10 CLK cycles with zero margin | 8 | bench workload |
| BIST run | at most 8,000 cycles | 5,149 | bench bist |
| cells | about 31,000 (an estimate in the requirements) | 34,690 standard cells with two lanes and 36,218 with four, without ABC buffers | synth-lanes, r01 |
| core | square, 53% starting utilization | 2,086.56 um side, 52.3% by the specification's definition; die 2,812.32 um | r01, CI floorplan check |
| keep-out | 400 x 400 um northeast, no cells, rows or Metal1-5 | clean | CI floorplan check |
| pads | 48: 26 signal, 6 VDD, 6 VSS, 5 IOVDD, 5 IOVSS | 48 in pad-list order on every side | CI floorplan check |
| scan | four chains within ten flops | 1,302 to 1,303 flops a chain; 10 flops left out (DOTCLK_DIV and falling-edge SPI registers) | r04 |
| bench | every run passes | 9 of 9 runs pass | CI |
| mutants | 85% of 30, 70% of 20 in control | 20 of 30 (67%, open); control passes | CI |
| setup and hold in every mode at slow and fast corners after routing | no violation | not run | open |
| IR drop, EM, DRC, LVS, seal ring, fill | per specification | not run | open |

## What is closed and what is open

Closed:

- Specification (doc/plan.rst, doc/interface.rst), design review table with
  the second review's cases (doc/design_review.rst), integration notes
  (doc/integration.rst) and the pad list (doc/pads.csv).
- Reference model, MQ encoder and 17 generated test cases (model/,
  tests/gen_cases.py, tests/cases/), with 30 model tests.
- Full RTL of every unit of the plan, all eleven macros, clock cells and
  synchronizers behind wrappers, all 48 pads (rtl/).
- Self-checking top-level testbench, nine runs, all passing (tb/).
- Constraints by mode, ORFS configuration and own hooks for the pad ring,
  floorplan, keep-out, power grid, scan replacement and stitching
  (constraints/, flow/), with the floorplan and constraint checks in CI.

Open, each with its reason:

- Placement timing misses by one path, the memory-owner select into the
  pattern memory's enable (runs/r06_placement_after_rtl_fixes.rst); its fix in
  the RTL is known and not yet made.
- Mutants: 20 of 30 caught, listed in `tb/pending` with each survivor's cause.
- A BIST fault on a macro port cannot be planted from the bench; the fail path
  is shown only by a unit simulation outside the repository (`tb/pending`).
- Clock tree, routing, antenna repair, fill, seal ring, GDS, the full
  `signoff` run, coverage, the scan shift and four-state simulations on the
  final netlist, EM and IR: not run yet.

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
