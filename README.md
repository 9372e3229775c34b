# JBD halftone decoder chip

The JBD chip renders JBIG2 halftone regions for a 50 ppm, 600 dpi mono laser
printer. A formatter writes pattern-dictionary and halftone-region segments into
a byte-wide host port; the chip decodes them with an MQ arithmetic decoder into
eleven on-chip SRAMs, composes the patterns into 12-line half-bands and streams
finished lines to the engine's video input. It is built in IHP SG13G2 at
115.2 MHz, with the kit's standard cells, SRAM macros and I/O pads in a 48-pad
ring, from SystemVerilog RTL to layout on OpenROAD-flow-scripts with our own Tcl
hooks.

![Routed chip](doc/layout_routed.png)

The picture is the routed, filled and sealed chip of run r17
(runs/r15_signoff_parasitics.rst): pattern memories along the north edge,
the context memory and the gray-image column in the west, the band memories
in the east by the video pads, and the empty 400 x 400 um keep-out in the
northeast corner. doc/layout_placed.png is the placed chip of runs/r12,
doc/floorplan.png the floorplan as blocks.

**Status: SIGNOFF FAIL, not signed off.** The last full `signoff` run is
r17's (scripts of commit `17fffe5`, recorded in runs/signoff.csv): 21 groups
passed, LVS and gate-level simulation among them, and setup at the slow
corner missed by 0.975 ns. Each of its misses stands in `tb/pending` with its
figure. Commits `95308fa` and `99467ba` move the clock tree's buffers so that
the gray column's branch no longer crosses the column back and forth, and add
the repairs that the other misses called for. The builds made with them (r19,
r20, and a clean-checkout `make signoff` of `95308fa`) read better than r17 at
every stage they reached, but none reached sign-off in this round: their
post-route repair was still routing, or had been stopped, when the round
ended (runs/r19_clock_tree_zones.rst).
**RTL freeze: commit `9351003`.** The RTL has not changed since; a later
change needs a reason from a report, a review or a failing test.

## Targets and measured results

Figures name their run; runs/runs.csv has every run. Rows marked r17 come
from the full sign-off run on the routed chip, with sign-off's own
extraction and the kit's SRAM Liberty at each corner (the SRAMs' fast view
is at -55 C, standing in at -40 C). Rows before the routed chip rest on
estimated wires and are estimates.

| target | specification | measured | run (commit) |
|---|---|---|---|
| CLK 115.2 MHz (8.68 ns) at placement | WNS no worse than about -0.43 ns, slow corner, 5% OCV, 0.26 ns uncertainty, scan flops | func and bist WNS -0.05 ns, TNS -0.06 ns, 3 endpoints; shift +4.64 ns; hold +0.02 ns; met | r07 (9351003) |
| timing after the clock tree, func and bist | no violation, slow and fast corners | slow: WNS -0.47 ns, TNS -9.09 ns, hold +0.15 ns; fast: setup +0.76 ns, hold -0.02 ns; not met | r12 (e5063b5), placement parasitics |
| timing after the clock tree, shift | no violation, slow and fast corners | slow: setup +6.56 ns, hold -0.02 ns; fast: setup +7.52 ns, hold -0.02 ns | r12 (e5063b5), placement parasitics |
| timing after the clock tree and its repair, func and bist | no violation | slow setup -0.215 ns, 58 endpoints, TNS -1.5 ns (the tree of r16, which r17 kept: -0.922 ns, 190 endpoints, TNS -20.5 ns); the last line of the flow's repair, placement parasitics | r19 (95308fa) |
| global route | no overflow | 0 overflow, 5,297,968 um of wire; setup at the stage's end -0.533 ns, TNS -5.04 ns (r17: -0.897 ns, TNS -102.03 ns), global-route parasitics | r19 (95308fa) |
| setup after detailed routing, before the post-route repair | no violation | -0.330 ns (r19), -0.799 ns (clean-checkout build of 95308fa) and -0.410 ns (r20), against -1.371 ns on r17; the repair's own extraction with sign-off's via and corner factors | r19, base (95308fa), r20 (99467ba) |
| setup and hold after routing, extracted | no violation, every mode and corner | func and bist: slow setup -0.975 ns (157 endpoints, TNS -66.56 ns), fast hold -0.046 ns (2 endpoints); shift: setup met, fast hold -0.046 ns (2 endpoints); recovery and removal met; not met | r17 sign-off (17fffe5) |
| detailed route | no violation | 0 markers after 20 iterations and after the post-route repair; sign-off's routing check: no open, short or rule marker (the 26 bond-pad ports on TopMetal2 are a 'tool:' row) | r17 sign-off (17fffe5) |
| decision rate | at most 2.0 cycles per decision | 2.000 (difference of a 65,536 and a 32,768 decision dictionary); 265 cycles of setup per segment | bench workload |
| cell rate | at most 32 cycles per 16 x 16 cell at four lanes | 19.08 cycles with two lanes, 9.54 scaled to four | bench workload |
| lanes | 2 to 4, nearest 31,000 cells | 2 | synth-lanes |
| HSYNC to first dot | at most 10 CLK cycles with zero margin | 8 | bench workload |
| BIST run | at most 8,000 cycles | 5,149 | bench bist |
| cells | about 31,000 (an estimate in the requirements) | 34,690 standard cells with two lanes and 36,218 with four, without ABC buffers | synth-lanes, r01 |
| core, frozen | square, 53% starting utilization | 2,086.56 um side (4.354 mm2), 52.89% by the specification's definition; die 2,812.32 um (7.909 mm2) | CI floorplan check |
| keep-out | 400 x 400 um northeast, no cells, rows or Metal1-5 | clean | CI floorplan check |
| pads | 48: 26 signal, 6 VDD, 6 VSS, 5 IOVDD, 5 IOVSS | 48 in pad-list order on every side | CI floorplan check |
| scan | four chains within ten flops, in on HDATA[3:0], out on HREADY, MISO, IRQ, BUSY | 1,343, 1,344, 1,344 and 1,344 flops on the final netlist, each flushed through (`make scan-sim`); 12 flops left out (DOTCLK_DIV registers, the two divider flops and the falling-edge SPI registers) | own-checks on r17 |
| four-state simulation | no control output unknown after reset | pass on the final netlist (`make xprop-sim`) | own-checks on r17 |
| bench | every run passes | 9 of 9 runs, also from 20 random starts and all ones | CI |
| coverage | 90% of lines and branches | 98.04% lines, 96.19% branches, no exclusion | CI |
| mutants | 85% of 30, 70% of 20 in control | 23 of 30 (77%, open); control 19 of 20 | CI |
| BIST fail path | a macro fault clears its pass bit | planted stuck bit caught by the bist run | CI (faults) |
| LVS | clean | pass, 26 of 26 items | r17 sign-off (17fffe5) |
| antenna | kit rules | 3 nets over (ratios 248 to 360, limit 200) | r17 sign-off (17fffe5) |
| IR drop, EM | within 3%, no segment over its limit | not measured: the four reset delay cells had no supply connection, so sign-off's ir check stopped and em-check has no current file (fixed in flow/post_cts.tcl at e7f40c2, not rebuilt) | r17 sign-off (17fffe5) |
| DRC | kit rules | 1 marker: NW.b1 at (2036.66, 753.30), 0.92 um below band1's lower edge; the fill spacing and Metal2 coverage markers of r14a are gone | r17 sign-off (17fffe5) |
| seal ring and fill | kit rules, density | seal ring and fill on the routed GDS (scripts/finish_gds.py), judged by the DRC row | r17 |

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
- Global routing without overflow (runs/r12, r17).
- The routed chip (r17, runs/r15_signoff_parasitics.rst): detailed routing
  and the post-route repair end without a router marker; sign-off's routing
  check finds no open, short or rule marker, and LVS passes. The flow now
  estimates and extracts with sign-off's via resistances and corner
  capacitance factors, and its post-route repair's last figure (-0.975 ns)
  equals sign-off's.
- Gate-level simulation passes (18 of 18 items); the DOTCLK divider is out
  of the scan chains.
- Own checks beside sign-off: scan shift simulation and four-state
  simulation on the final netlist, the top-layer check (scripts/
  top_layer_check.py), grid electromigration against the technology LEF's
  limits (flow/own_checks.mk, runs/own-checks.rst), and the seal ring and
  fill stage (flow/finish.mk, runs/finish-gds.rst).

Open, each with its reason. Figures are from the r17 sign-off run (commit
`17fffe5`) unless named; every sign-off miss has its row in `tb/pending`.

- Setup at the slow corner: -0.975 ns, 157 endpoints, TNS -66.56 ns, in
  func and bist. The cause, read from the reports and the tree's database:
  the register tree's branch to the gray column crossed the column four
  times (3,960 um from level 4 to the leaf) and launched 2.02 ns after the
  capture registers (runs/r17_worst_paths.rst). flow/tree_zones.tcl of
  `95308fa` moves those buffers to the column's spine instead, and repeaters
  stand every 200 um: after the tree's repair r19 read -0.215 ns where the
  old tree read -0.922 ns, and -0.330 ns after detailed routing where r17
  read -1.371 ns (runs/r19_clock_tree_zones.rst). Not yet signed off.
- Hold at the fast corner: -0.046 ns on two scan inputs of band port
  registers (every mode). Since `95308fa` the post-route repair puts a delay
  cell before each endpoint that repair_timing leaves within 0.3 ns.
- Electrical: A_BIST_REN of band2 and band3 at 1.74 ns of slew (limit
  0.60 ns at the slow corner) and eight repair buffers with a fanout of 10
  (limit 8); since `95308fa` macro inputs far from their driver get a buffer
  (flow/channel_ports.tcl) and every driver over 8 loads is split
  (flow/fanout_split.tcl). MISO's pad at 10.25 pF, past the 10 pF end of
  the tri-state pad's delay tables: the board's 10 pF and the pad's own
  0.25 pF. No tri-state pad of the kit has longer tables, so this stays
  until the specification settles the board load or the pad.
- Clocks: 15 clock pins over 150 ps at typical (worst 261 ps, six host FIFO
  sinks 1,020 um apart behind one buffer; grouped by 150 um since
  `95308fa`), and the shift mode's port registers 1.40 ns from their mean
  (limit 1.2 ns), the same gray-column branch as the setup miss.
- Antenna: three nets over the ratio of 200 (248 to 360); up to three
  antenna rounds in the post-route repair since `95308fa`.
- Grid and IR drop: the four reset delay cells' supply pins were on no net,
  so sign-off's ir check could not run and em-check has no current file.
  Fixed in flow/post_cts.tcl (`e7f40c2`); the builds since have the cells
  on the supplies but have not reached sign-off.
- DRC: one NW.b1 marker (PWell under 1.8 um between NWell regions) at
  (2036.66, 753.30), between band1's lower edge, whose N-well reaches the
  macro's boundary, and two repair buffers in the row that abuts it. The
  macro pin buffers of `95308fa` stand 6 um from the edge, out of that row;
  the repair's own buffers can still land there.
- Post-route repair run time: with slow drivers buffered at 1.2 ns in the
  repair alone, r19 and the clean-checkout build took about 400 buffers and
  5,800 to 5,900 changed nets, and the repair's detailed route had not
  converged after 13 iterations (the last on one thread, 10 to 16 minutes
  each). `99467ba` buffers them after global routing as well (211 pins on
  r19's global routes). r20, built from r19's global route with it, routed
  clean in the main detailed route; its repair still found 205 pins over
  1.2 ns on the extracted routes and changed 4,213 nets (r19: 5,811), and
  was routing them when the round ended.
- routing top_layer (tool): sign-off counts the 26 signal ports, which
  stand on the bond pads' TopMetal2; the top-layer check finds no signal
  wire above Metal5 (tb/pending).
- Mutants: 23 of 30 caught, listed in `tb/pending` with each survivor's
  cause.
- Clean-checkout `make signoff`: started on a fresh clone of `95308fa` with
  an empty build folder (8 threads). It rebuilt synthesis, floorplan,
  placement, the tree and global routing without a manual step and was in
  the post-route repair's detailed route when the round ended, so its
  sign-off and own checks have not run.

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

The test command is `.ci/run`. It installs pytest, runs the model tests,
checks that the top-layer check fails on its bad case, checks
that the committed cases match their generator, runs
`signoff run signoff/jbd_chip.toml --only lock,design,bench,coverage,mutants,faults`,
and runs the flow through global placement with the floorplan and constraint
checks and `signoff run --early` on the placed database (`make ci`).

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make final`, `make sealed-gds`, `make picture`,
`make picture-routed` (the routed, sealed chip), and
`make signoff`, which rebuilds the chip, runs `signoff run
signoff/jbd_chip.toml` on it and then the own checks (`scan-sim`,
`xprop-sim`, `em-check`, `top-layer-check`, `check-floorplan`, `check-flow`), failing if any of
them fails. Flow runs use 8 threads (`NUM_CORES`) by default; runs/runs.csv
and the run records name the counts of their stages.
