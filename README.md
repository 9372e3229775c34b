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

The picture is the placed chip of commit `e5063b5` (runs/r12), the
database that then routed globally without overflow: pattern memories
along the north edge, the context memory and the gray-image column in the
west, the band memories in the east by the video pads, and the empty
400 x 400 um keep-out in the northeast corner. doc/floorplan.png shows the
same floorplan as blocks.

**Status: SIGNOFF FAIL, not signed off.** The chip is routed, filled and
sealed (runs/r14). The first complete `signoff` run (r14a database, before
the post-route repair) failed 13 groups, listed in runs/r14 with their
causes; the repaired r14b database was built but its sign-off run did not
finish. Open: setup after routing (-1.29 ns on r14a), 32 router markers at
band1 and band2 pin edges after the repair, two DOTCLK divider flops in the
scan chains (DOTCLK stops dividing in shift), antenna, the ports on TopMetal2
(tool), and mutants. **RTL freeze: commit `9351003`.** The RTL
has not changed since; a later change needs a reason from a report, a
review or a failing test.

## Targets and measured results

Figures name their run; runs/runs.csv has every run. Timing figures rest on
the kit's SRAM Liberty and on estimated wires (placement parasitics), so they
are estimates until the chip is routed and extracted.

| target | specification | measured | run (commit) |
|---|---|---|---|
| CLK 115.2 MHz (8.68 ns) at placement | WNS no worse than about -0.43 ns, slow corner, 5% OCV, 0.26 ns uncertainty, scan flops | func and bist WNS -0.05 ns, TNS -0.06 ns, 3 endpoints; shift +4.64 ns; hold +0.02 ns; met | r07 (9351003) |
| timing after the clock tree, func and bist | no violation, slow and fast corners | slow: WNS -0.47 ns, TNS -9.09 ns, hold +0.15 ns; fast: setup +0.76 ns, hold -0.02 ns; not met | r12 (e5063b5), placement parasitics |
| timing after the clock tree, shift | no violation, slow and fast corners | slow: setup +6.56 ns, hold -0.02 ns; fast: setup +7.52 ns, hold -0.02 ns | r12 (e5063b5), placement parasitics |
| global route | no overflow | 0 after 18 congestion iterations, 5,218,372 um of wire | r12, r13 (e5063b5) |
| setup and hold after routing, extracted | no violation | not reached | open |
| detailed route | no violation | 48 after the first 20 iterations, about 50 shorts to SRAM supply pins among the last ones; antenna repair rounds not finished | r13 (c914615) |
| decision rate | at most 2.0 cycles per decision | 2.000 (difference of a 65,536 and a 32,768 decision dictionary); 265 cycles of setup per segment | bench workload |
| cell rate | at most 32 cycles per 16 x 16 cell at four lanes | 19.08 cycles with two lanes, 9.54 scaled to four | bench workload |
| lanes | 2 to 4, nearest 31,000 cells | 2 | synth-lanes |
| HSYNC to first dot | at most 10 CLK cycles with zero margin | 8 | bench workload |
| BIST run | at most 8,000 cycles | 5,149 | bench bist |
| cells | about 31,000 (an estimate in the requirements) | 34,690 standard cells with two lanes and 36,218 with four, without ABC buffers | synth-lanes, r01 |
| core, frozen | square, 53% starting utilization | 2,086.56 um side (4.354 mm2), 52.89% by the specification's definition; die 2,812.32 um (7.909 mm2) | CI floorplan check |
| keep-out | 400 x 400 um northeast, no cells, rows or Metal1-5 | clean | CI floorplan check |
| pads | 48: 26 signal, 6 VDD, 6 VSS, 5 IOVDD, 5 IOVSS | 48 in pad-list order on every side | CI floorplan check |
| scan | four chains within ten flops, in on HDATA[3:0], out on HREADY, MISO, IRQ, BUSY | 1,344, 1,344, 1,344 and 1,345 flops, each flushed through (`make scan-sim`); 10 flops left out (DOTCLK_DIV and falling-edge SPI registers) | own-checks (placed and tree netlists) |
| four-state simulation | no control output unknown after reset | pass (`make xprop-sim`) | own-checks (placed and tree netlists) |
| bench | every run passes | 9 of 9 runs, also from 20 random starts and all ones | CI |
| coverage | 90% of lines and branches | 98.04% lines, 96.19% branches, no exclusion | CI |
| mutants | 85% of 30, 70% of 20 in control | 23 of 30 (77%, open); control 19 of 20 | CI |
| BIST fail path | a macro fault clears its pass bit | planted stuck bit caught by the bist run | CI (faults) |
| IR drop, EM, DRC, LVS, antenna | per specification | not reached | open |
| seal ring and fill | kit rules, density | stage written, density and the kit's fill and seal ring rules clean on a placed die; not run on a routed one | finish-gds |

## What is closed and what is open

Closed:

- Specification (doc/plan.rst, doc/interface.rst), design review table with
  the second review's cases (doc/design_review.rst), integration notes
  (doc/integration.rst) and the pad list (doc/pads.csv).
- Reference model, MQ encoder and generated test cases (model/,
  tests/gen_cases.py, tests/cases/), with 30 model tests.
- Full RTL of every unit of the plan, all eleven macros, clock cells and
  synchronizers behind wrappers, all 48 pads (rtl/), frozen at `9351003`.
- Self-checking top-level testbench, nine runs, all passing, coverage at
  98% of lines (tb/), and a planted BIST fault that the bist run catches.
  Bench assertions hold the pin timing that the three multicycle paths of the
  mission constraints assume (CSn against SCLK, VDO and LVALID against
  DOTCLK), each seen to fail on a bad copy (runs/bench-assertions.rst).
- Constraints by mode and for the flow, ORFS configuration and own hooks for
  the pad ring, floorplan, dead-gap blockages, keep-out, power grid, scan
  replacement and stitching, video port registers and reset removal
  (constraints/, flow/), with the floorplan and constraint checks in CI.
- Global routing without overflow (runs/r12): Metal5 over the SRAMs opened
  to the global router, channel port buffers, clock tree buffers moved by
  zone, and scan chains stitched zone by zone.
- Own checks beside sign-off: scan shift simulation, four-state simulation,
  grid electromigration against the technology LEF's limits
  (flow/own_checks.mk, runs/own-checks.rst), and the seal ring and fill stage
  (flow/finish.mk, runs/finish-gds.rst).

Open, each with its reason:

- Detailed routing leaves about 50 shorts between signal wires and the
  SRAMs' Metal4 supply pins, where nets that cross a macro on Metal5 turn to
  Metal4 inside its edge (runs/r13). A fix is proposed there and not yet
  tried.
- Timing misses at the slow corner after the tree (func and bist WNS
  -0.47 ns before routing's repair, placement parasitics; runs/r12).
- The routed database, GDS with seal ring and fill, the full `signoff`
  run, the own checks on the final netlist and the electromigration check
  on sign-off's current files have not been reached.
- Mutants: 23 of 30 caught, listed in `tb/pending` with each survivor's
  cause.
- A clean `make signoff` from a fresh checkout has not been run. The
  databases of runs/r12 and r13 were built stage by stage with the
  committed scripts, at 8 threads up to the clock tree and 14 for routing.

## Limits as locked

The locked `cells = 62000` is twice the requirements' planned "about 31,000".
It only sets the size ceiling, which the design (34,690) is far under. The kit
has no SRAM Liberty at the locked fast corner (-40 C); its -55 C view stands
in (flow/config.mk, signoff/jbd_chip.toml).

## Build and test

The project needs the machine's `signoff` command (the sign-off tool),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`. Only a `SIGNOFF PASS` from `signoff` counts as signed off.

The test command is `.ci/run`. It installs pytest, runs the model tests, checks
that the committed cases match their generator, runs
`signoff run signoff/jbd_chip.toml --only lock,design,bench,coverage,mutants,faults`,
and runs the flow through global placement with the floorplan and constraint
checks and `signoff run --early` on the placed database (`make ci`).

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make final`, `make sealed-gds`, `make picture`,
`make picture-routed` (the routed, sealed chip), and
`make signoff`, which rebuilds the chip, runs `signoff run
signoff/jbd_chip.toml` on it and then the own checks (`scan-sim`,
`xprop-sim`, `em-check`, `check-floorplan`, `check-flow`), failing if any of
them fails. Flow runs use 8 threads (`NUM_CORES`) by default; runs/r12
and r13 name the counts of their stages.
