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

The picture is the routed, filled and sealed chip of run r23
(runs/r22_eco_rounds.rst; r24 adds two buffers to it): pattern memories
along the north edge, the context memory and the gray-image column in the
west, the band memories in the east by the video pads, and the empty
400 x 400 um keep-out in the northeast corner. doc/layout_placed.png is the
placed chip of runs/r12, doc/floorplan.png the floorplan as blocks.

**Status: SIGNOFF OPEN, not signed off.** Two sign-offs stand for this
chip:

- **Clean checkout.** `make signoff` on a fresh clone of commit `043fd7a`
  with an empty build folder (8 threads) rebuilt the chip from the RTL to the
  sealed GDS without a manual step, ran `signoff run signoff/jbd_chip.toml`
  (every group, mode and corner) and then the own checks:
  **SIGNOFF FAIL**, with setup -0.670 ns and hold -0.170 ns at the slow
  corner, one clock pin at 183 ps, a shift port skew of 1.707 ns, the MISO
  pad load, one NW.b1 marker, the mutation score, the top_layer 'tool:'
  row, and five pending rows with nothing left under them (r17 misses now
  met). Every own check passed (runs/r21_repair_in_place.rst).
- **ECO rounds.** Three rounds of the post-route repair on that routed
  database (`make eco`, with the scripts of `a94fbc0`, `5a42852` and
  `e420ba9`; runs/r22_eco_rounds.rst) gave r24. Its full sign-off at
  `c9c449f` (runs/signoff.csv holding r24's figures; a first run at
  `ea1c926` failed on the record alone): **SIGNOFF OPEN**, 27 groups
  passed, LVS and gate-level simulation among them. Setup, hold, clock slew and
  port skew are met in every mode and corner; what stays open is the MISO
  pad load (a conflict between the specification's board load and the
  kit's pad), one NW.b1 DRC marker, the mutation score (23 of 30) and the
  top_layer 'tool:' row, each in `tb/pending`. Every own check passed on
  r24 as well.

Figures in the tables below are r24's unless another run is named.

**RTL freeze: commit `9351003`.** The RTL has not changed since; a later
change needs a reason from a report, a review or a failing test.

## Targets and measured results

Figures name their run; runs/runs.csv has every run. Rows marked r24 or
clean checkout come from full sign-off runs on the routed chip, with sign-off's own
extraction and the kit's SRAM Liberty at each corner (the SRAMs' fast view
is at -55 C, standing in at -40 C). Rows before the routed chip rest on
estimated wires and are estimates.

| target | specification | measured | run (commit) |
|---|---|---|---|
| CLK 115.2 MHz (8.68 ns) at placement | WNS no worse than about -0.43 ns, slow corner, 5% OCV, 0.26 ns uncertainty, scan flops | func and bist WNS -0.05 ns, TNS -0.06 ns, 3 endpoints; shift +4.64 ns; hold +0.02 ns; met | r07 (9351003) |
| timing after the clock tree, func and bist | no violation, slow and fast corners | slow: WNS -0.47 ns, TNS -9.09 ns, hold +0.15 ns; fast: setup +0.76 ns, hold -0.02 ns; not met | r12 (e5063b5), placement parasitics |
| timing after the clock tree, shift | no violation, slow and fast corners | slow: setup +6.56 ns, hold -0.02 ns; fast: setup +7.52 ns, hold -0.02 ns | r12 (e5063b5), placement parasitics |
| timing after the clock tree and its repair, func and bist | no violation | slow setup -0.324 ns, 33 endpoints, TNS -6.9 ns (r19: -0.215 ns; the tree of r16 and r17: -0.922 ns, 190 endpoints); the last line of the flow's repair, placement parasitics | clean checkout (043fd7a) |
| global route | no overflow | 0 overflow, 5,278,579 um of wire; 236 slow drivers buffered after it; setup at the stage's end -1.031 ns, global-route parasitics | clean checkout (043fd7a) |
| setup after detailed routing, before the post-route repair | no violation | -0.989 ns (r17: -1.371 ns); the repair's own extraction with sign-off's via and corner factors; after the repair -0.670 ns, which sign-off read too | clean checkout (043fd7a) |
| setup and hold after routing, extracted | no violation, every mode and corner | met. Setup, slow / typical / fast: func and bist +0.003 / +0.626 / +0.983 ns (worst the LVALID output, DOTCLK; worst on CLK +0.118 ns), shift +6.860 / +7.413 / +7.671 ns. Hold, every mode: +0.247 / +0.137 / +0.048 ns. Recovery and removal met. The clean checkout before the ECO rounds: setup -0.670 ns (85 endpoints, TNS -34.26 ns), hold -0.170 ns | r24 sign-off (ea1c926) |
| detailed route | no violation | 0 markers in the main route, its antenna round and each repair round; sign-off's routing check: no open, short or rule marker, 4,407,333 um of wire (the 26 bond-pad ports on TopMetal2 are a 'tool:' row) | r24 sign-off (ea1c926) |
| decision rate | at most 2.0 cycles per decision | 2.000 (difference of a 65,536 and a 32,768 decision dictionary); 265 cycles of setup per segment | bench workload |
| cell rate | at most 32 cycles per 16 x 16 cell at four lanes | 19.08 cycles with two lanes, 9.54 scaled to four | bench workload |
| lanes | 2 to 4, nearest 31,000 cells | 2 | synth-lanes |
| HSYNC to first dot | at most 10 CLK cycles with zero margin | 8 | bench workload |
| BIST run | at most 8,000 cycles | 5,149 | bench bist |
| cells | about 31,000 (an estimate in the requirements) | 34,690 standard cells with two lanes and 36,218 with four, without ABC buffers | synth-lanes, r01 |
| core, frozen | square, 53% starting utilization | 2,086.56 um side (4.354 mm2), 52.89% by the specification's definition; die 2,812.32 um (7.909 mm2) | CI floorplan check |
| keep-out | 400 x 400 um northeast, no cells, rows or Metal1-5 | clean | CI floorplan check |
| pads | 48: 26 signal, 6 VDD, 6 VSS, 5 IOVDD, 5 IOVSS | 48 in pad-list order on every side | CI floorplan check |
| scan | four chains within ten flops, in on HDATA[3:0], out on HREADY, MISO, IRQ, BUSY | 1,343, 1,344, 1,344 and 1,344 flops on the final netlist, each flushed through (`make scan-sim`); 12 flops left out (DOTCLK_DIV registers, the two divider flops and the falling-edge SPI registers) | own checks on r24 and on the clean checkout |
| four-state simulation | no control output unknown after reset | pass on the final netlist (`make xprop-sim`) | own checks on r24 and on the clean checkout |
| bench | every run passes | 9 of 9 runs, also from 20 random starts and all ones | CI |
| coverage | 90% of lines and branches | 98.04% lines, 96.19% branches, no exclusion | CI |
| mutants | 85% of 30, 70% of 20 in control | 23 of 30 (77%, open); control 19 of 20 | CI |
| BIST fail path | a macro fault clears its pass bit | planted stuck bit caught by the bist run | CI (faults) |
| LVS | clean | pass, 26 of 26 items | r24 sign-off (ea1c926); clean checkout too |
| antenna | kit rules | pass (r17: 3 nets over) | r24 sign-off (ea1c926); clean checkout too |
| IR drop, EM | within 3%, no segment over its limit | static drop 1.20% (14.37 mV) with the supply pads as sources; em-check passes (worst Metal5 segment at 62% of its limit on the clean checkout) | r24 sign-off (ea1c926), own checks |
| DRC | kit rules | 1 marker: NW.b1 at (2036.66, 753.30), 2.0 um below band1's lower edge (tb/pending) | r24 sign-off (ea1c926); the same on r17 and the clean checkout |
| seal ring and fill | kit rules, density | seal ring and fill on the routed GDS (scripts/finish_gds.py), judged by the DRC row | r24 |
| clock slew and port skew | 150 ps at typical; port registers within 1.2 ns of their mean | worst clock pin 139 ps; shift port skew 1.062 ns (clean checkout: 183 ps and 1.707 ns) | r24 sign-off (ea1c926) |
| power | (figure only) | 61.8 mW, 36.5 mW of it in the clock network | r24 sign-off (ea1c926) |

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
- Global routing without overflow (runs/r12, r17, and the clean-checkout
  build of `043fd7a`).
- The routed chip (r24, runs/r22_eco_rounds.rst): setup and hold met in
  func, bist and shift at the slow, typical and fast corners, with
  sign-off's own extraction; clock slew and port skew within their limits;
  no open, short or router marker; LVS, antenna, grid and IR drop (1.20%)
  pass. The post-route repair holds every unchanged cell in place
  (runs/r21_repair_in_place.rst), so that a round changes tens to hundreds
  of nets and routes them in minutes.
- A clean-checkout `make signoff` (`043fd7a`) runs from an empty build
  folder to sign-off and the own checks without a manual step, in 2 h 15 min
  at 8 threads (synthesis started at 01:41 UTC, the target ended at 03:55).
- Gate-level simulation passes (18 of 18 items); the DOTCLK divider is out
  of the scan chains.
- Own checks beside sign-off: scan shift simulation and four-state
  simulation on the final netlist, the top-layer check (scripts/
  top_layer_check.py), grid electromigration against the technology LEF's
  limits (flow/own_checks.mk, runs/own-checks.rst), and the seal ring and
  fill stage (flow/finish.mk, runs/finish-gds.rst).

Open, each with its reason; every sign-off miss has its row in `tb/pending`.

- Electrical (specification): MISO's pad at 10.25 pF, the board's 10 pF and
  the pad's own 0.25 pF, past the 10 pF end of the tri-state pad's delay
  tables. No tri-state pad of the kit has longer tables, so this stays
  until the specification settles the board load or the pad.
- DRC: one NW.b1 marker (PWell under 1.8 um between N-wells) at
  (2036.66, 753.30), the same on r17, the clean-checkout build and r24:
  two sg13g2_buf_8 of the placement repair (wire7132, wire7120) in the R0
  row that abuts band1's 2 um halo, whose N-well reaches the macro's edge.
  Since `59b769b` the post-route repair blocks such a row (an R0 row under
  an R0 macro, an MX row over an MX one: band1 and gray1 here) and moves
  its cells out. Its one trial, r25, moved 299 cells and routed to 0
  markers and 0 antenna violations, but stopped before writing its
  database, because its script was edited while it ran; so the fix has no
  sign-off yet (runs/r22_eco_rounds.rst).
- Mutants: 23 of 30 caught (limit 85%), listed in `tb/pending` with each
  survivor's cause.
- routing top_layer (tool): sign-off counts the 26 signal ports, which
  stand on the bond pads' TopMetal2; retried with signoff 1.6d this round
  with the same result. The top-layer check finds no signal wire above
  Metal5 (`make top-layer-check`).
- The ECO rounds are not part of `make signoff`. r24 rebuilds from
  committed files as: a fresh clone of `043fd7a`, `make signoff`; then
  `make eco-route` and `make final sealed-gds` with `a94fbc0` checked out,
  `make eco` with `5a42852`, and `make eco` with `e420ba9` (7 threads each).
  The clock gate and multiplexer buffers of `5a42852` and `e420ba9` now run
  in the route stage's own repair as well, but no clean build of HEAD has
  been made. The better fix is to put those buffers in before the clock
  tree is built, so that the tree balances them.
- The post-route repair has no guard against a detoured route when its
  incremental global route overflows: on r21t (a test on r17's routed
  database) one two-pin net came back at 0.444 pF and the repair ended at
  -4.046 ns (runs/r21_repair_in_place.rst). The builds of this round
  reported no overflow there.
- Shift port skew and the clock tree: the tree builder does not balance the
  gated and multiplexed branches against the register tree; the ECO
  buffers bring them within the limit on r24, with the tree unchanged.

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
`make grt`, `make route`, `make eco-route` (the post-route repair alone on the
routed database), `make eco` (that, then fill, GDS and seal again), `make final`,
`make sealed-gds`, `make picture`,
`make picture-routed` (the routed, sealed chip), and
`make signoff`, which rebuilds the chip, runs `signoff run
signoff/jbd_chip.toml` on it and then the own checks (`scan-sim`,
`xprop-sim`, `em-check`, `top-layer-check`, `check-floorplan`, `check-flow`), failing if any of
them fails. Flow runs use 8 threads (`NUM_CORES`) by default; runs/runs.csv
and the run records name the counts of their stages.
