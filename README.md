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

The picture is the routed, filled and sealed chip of r29 (the candidate
build r26 after the repair trial of this round, runs/r29_repair_trial.rst):
pattern memories along the north edge, the context memory and the
gray-image column in the west, the band memories in the east by the video
pads, and the empty 400 x 400 um keep-out in the northeast corner.
doc/layout_placed.png is the placed chip of runs/r12, doc/floorplan.png the
floorplan as blocks.

**Status: SIGNOFF FAIL, not signed off.** The figures below come from r26,
a fresh clone of `c51ad43` with an empty build folder, built at 8 threads
and signed off at `8ad9117` (runs/r26_candidate.rst), unless another run is
named. r26 is the first chip with MISO on the push-pull pad, the clock gate
and multiplexer buffers placed before the tree, and the repair rounds inside
`make signoff`. Its sign-off failed on small misses, each with a fix that
has landed since:

- setup -0.067 ns at the slow corner in func and bist, 1 of 13,111
  endpoints (a `sg13g2_nand3_1` at 1.05 ns of slew on the path);
- 3 clock pins at 356 ps against 150 ps (typical corner), all behind one
  twin buffer of the repair;
- band2's `A_ADDR[6]` at 0.617 ns of slew against the SRAM's 0.595 ns;
- DRC: one NW.b1 marker at band1's corner and three TM1.b markers, both
  from cutting the rows against the macros' N-well edges;
- record: runs/signoff.csv held r24's figures (it now holds r26's).

The clean checkout of this round is r27: a fresh clone of `8ad9117` with
an empty build folder and one `make signoff` at 7 threads (started at
08:24 UTC). It repeated r26 exactly wherever the two have been compared:
5,279,090 um of global route, the same repair rounds (-0.902 to -0.823 ns
in the first), and at sign-off the same -0.067464 ns path, the same
356.39 ps clock pin and the same 0.6166 ns SRAM input, with LVS, gate-level
simulation, equivalence, crossings, antenna, grid, IR drop and power
passing. Its verdict is r26's: **SIGNOFF FAIL**, 24 groups passed, failed
on the same setup path, clock pins, SRAM input, DRC markers (NW.b1 1,
TM1.b 3) and record (runs/r26_candidate.rst). Its own checks were still
running when this was written.

The repair fixes were tried on a copy of r26's routed database (r29,
runs/r29_repair_trial.rst). Its full sign-off met setup, hold, clock slew
and every Liberty limit in every mode and corner (setup +0.090 / +0.673 /
+1.003 ns at the slow / typical / fast corner, hold +0.025 ns at the
worst), passed LVS, gate-level simulation, antenna, the grid, IR drop and
the record, and lost the NW.b1 marker; what it still fails is the three
TM1.b markers of r26's cut rows, besides the mutants and the top_layer
'tool:' row. The row fix (`040259b`) blocks the
rows instead of cutting them; its floorplan and placement trial (f1) keeps
the grid of `043fd7a` box for box and leaves no cell in a blocked span. No
clean build has the fixes of this round yet, so the next work is one
`make signoff` on a fresh clone of the current commit.

**RTL freeze: commit `9351003`.** One change since, with its reason from the
clean-checkout sign-off of `043fd7a`: MISO moved from the tri-state pad,
whose delay tables end at 10 pF, to the push-pull `sg13g2_IOPadOut16mA`
(MISO's pad stood at 10.25 pF), and is driven at all times.

## Targets and measured results

Figures name their run; runs/runs.csv has every run. Rows of r26 come from
its full sign-off, with sign-off's own extraction and the kit's SRAM Liberty
at each corner (the SRAMs' fast view is at -55 C, standing in at -40 C).
Rows before the routed chip rest on estimated wires and are estimates.

| target | specification | measured | run (commit) |
|---|---|---|---|
| CLK 115.2 MHz (8.68 ns) at placement | WNS no worse than about -0.43 ns, slow corner, 5% OCV, 0.26 ns uncertainty, scan flops | func and bist WNS -0.05 ns, TNS -0.06 ns, 3 endpoints; shift +4.64 ns; hold +0.02 ns; met | r07 (9351003) |
| global route | no overflow | 0 overflow, 5,279,090 um of wire; setup at the stage's end -0.191 ns (043fd7a: -1.031 ns), global-route parasitics | r26 (c51ad43) |
| setup after routing, extracted | no violation, every mode and corner | slow: -0.067 ns, 1 of 13,111 endpoints, func and bist; typical and fast met; shift met. After the repair trial r29: slow / typical / fast +0.090 / +0.673 / +1.003 ns in func and bist, +7.168 / +7.739 / +7.905 ns in shift, hold +0.113 / +0.041 / +0.025 ns; met in every mode and corner | r26 sign-off (8ad9117) |
| hold after routing, extracted | no violation, every mode and corner | +0.041 ns, met in every mode and corner; the repair rounds added no delay cell | r26 sign-off (8ad9117) |
| post-route repair | closes in `make signoff` | 3 rounds (limit 4): -0.902 to -0.823, -0.426 to -0.036, -0.036 to -0.068 ns (no gain), the repair's own extraction; no incremental overflow, no detoured net | r26 |
| detailed route | no violation | 0 router markers; sign-off's routing check: no open, short or rule marker, 4,341,150 um of wire (the 26 bond-pad ports on TopMetal2 are a 'tool:' row) | r26 sign-off (8ad9117) |
| clock slew | 150 ps at typical | 356 ps on 3 of 5,387 pins (r29: met, the clock group passes) | r26 sign-off (8ad9117) |
| port skew, clock skew | port registers within 1.2 ns of their mean | shift port skew 0.985 ns; clock skew 1.589 ns (r24: 1.062, 1.756 ns) | r26 sign-off (8ad9117) |
| input slew | Liberty limits | band2's A_ADDR[6] at 0.617 ns against 0.595 ns (r29: met, the electrical group passes) | r26 sign-off (8ad9117) |
| MISO pad load | 10 pF board load, timed pad | passes on the push-pull pad (10.25 pF on the tri-state pad of r24) | r26 sign-off (8ad9117) |
| decision rate | at most 2.0 cycles per decision | 2.000 (difference of a 65,536 and a 32,768 decision dictionary); 265 cycles of setup per segment | bench workload |
| cell rate | at most 32 cycles per 16 x 16 cell at four lanes | 19.08 cycles with two lanes, 9.54 scaled to four | bench workload |
| lanes | 2 to 4, nearest 31,000 cells | 2 | synth-lanes |
| HSYNC to first dot | at most 10 CLK cycles with zero margin | 8 | bench workload |
| BIST run | at most 8,000 cycles | 5,149 | bench bist |
| cells | about 31,000 (an estimate in the requirements) | 35,944 logic cells; sign-off's synth_cells is 46,937, which counts the synthesized netlist as written, 10,960 of its cells ABC's buffers that the flow removes at the floorplan (REMOVE_ABC_BUFFERS); 49,996 placed cells after the tree and repairs | r26 sign-off (8ad9117) |
| core, frozen | square, 53% starting utilization | 2,086.56 um side (4.354 mm2), 52.83% by the specification's definition; die 2,812.32 um (7.909 mm2), the locked goal | CI floorplan check, r26 sign-off |
| keep-out | 400 x 400 um northeast, no cells, rows or Metal1-5 | clean | CI floorplan check |
| pads | 48: 26 signal, 6 VDD, 6 VSS, 5 IOVDD, 5 IOVSS | 48 in pad-list order on every side | CI floorplan check |
| scan | four chains within ten flops, in on HDATA[3:0], out on HREADY, MISO, IRQ, BUSY | 1,343, 1,344, 1,344 and 1,344 flops on the final netlist, each flushed through (`make scan-sim`) | own checks on r26 |
| four-state simulation | no control output unknown after reset | pass on the final netlist (`make xprop-sim`), MISO a driven 0 while CSn is high | own checks on r26 |
| bench | every run passes | 9 of 9 runs, also from 20 random starts and all ones | CI |
| coverage | 90% of lines and branches | 98.04% lines, 96.19% branches, no exclusion | CI |
| mutants | 85% of 30, 70% of 20 in control | 23 of 30 (77%, open); control 19 of 20 | CI, r26 sign-off |
| LVS | clean | pass, 25 of 25 items | r26 sign-off (8ad9117) |
| antenna | kit rules | pass | r26 sign-off (8ad9117) |
| DRC | kit rules | NW.b1 1 marker, TM1.b 3 markers (both from the cut rows; fixed in `040259b`, no routed build yet) | r26 sign-off (8ad9117) |
| IR drop, workload | within 3% | 1.19% (14.3 mV) on VDD, 1.01% on VSS, the supply pads as sources | r26 sign-off (8ad9117) |
| EM, workload | no segment over its limit | em-check passes; worst in the core Metal1 at 82.2% on a 0.26 um cell-pin piece | own checks on r26 |
| IR drop and EM at the BIST load | within 3%, no segment over its limit | VDD drop 35.75 / 40.21 / 46.93 mV at slow / typical / fast (3% is 36 mV), fails at typical and fast; 133 to 216 mW (estimates, abstract SRAM views) | r30 on r24 (`make bist-load`) |
| seal ring and fill | kit rules, density | on the routed GDS (scripts/finish_gds.py), judged by the DRC row | r26 |
| power | (figure only) | 61.75 mW at the workload, 36.41 mW of it in the clock network | r26 sign-off (8ad9117) |

## What is closed and what is open

Closed:

- Specification (doc/plan.rst, doc/interface.rst), design review table
  (doc/design_review.rst, each cover naming its run or test), integration
  notes with the pin table generated from doc/pads.csv
  (doc/integration.rst, scripts/pad_table.py) and the pad list.
- Reference model, generated test cases and 30 model tests; the RTL of every
  unit, all eleven macros and all 48 pads; the self-checking testbench with
  nine runs, 98% line coverage and a planted BIST fault that the bist run
  catches.
- One `make signoff` rebuilds the chip, repeats the post-route repair in
  rounds until it is clean or gains nothing (`make route-rounds`, limit 4),
  signs it off, runs the own checks, the clock report and the hand-off views
  (`make views`). A round reports incremental global-route overflow and
  detoured nets, routes them again, and stops the flow on one left on a
  failing path.
- Clock gate and clock multiplexer output buffers stand before the tree
  (20 on r26); the repair makes no clock gate edit after it.
- MISO on the push-pull pad; its load passes.
- LVS, antenna, hold, equivalence, gate-level simulation, crossings and the
  grid check pass on r26.

Open, each with its reason (`tb/pending` has the rows that the last sign-off
left):

- Setup, clock pin slew and SRAM input slew (r26): fixed in the repair
  (`65f5766` to `c3ebf7c`), tried on r29, not yet in a clean build.
- DRC NW.b1 and TM1.b (r26): fixed in the floorplan (`040259b`), not yet
  in a routed build.
- Grid at the BIST load (r30, on r24): the VDD drop is 3.35% at the typical
  corner and 3.91% at the fast one, over 3%; the first March run draws
  169 mW at the typical corner (estimate). The grid or the BIST schedule
  must change; neither has been tried (runs/r30_bist_load.rst).
- Clock tree: `flow/tree_zones.tcl` moves leaf buffers into the spine
  beside a macro column while their sinks stay in its channels, which leaves
  leaf nets of 600 to 1,000 um (81 clock pins over 0.18 ns after the tree on
  r26, placement parasitics); the repair mends them after routing (22 clock
  edits in r26's first round, 4 in the second, 1 in the third).
- Mutants: 23 of 30 caught (limit 85%), each survivor's cause in
  `tb/pending`, with this round's attempt on survivors 1 and 27.
- routing top_layer (tool): sign-off counts the 26 signal ports, which
  stand on the bond pads' TopMetal2; retried with signoff 1.6d on r26 and
  r29 with the same result. The top-layer check finds no signal wire above
  Metal5 (`make top-layer-check`).
- Release 1.0: `make views` builds the hand-off views (tried on r24), and
  doc/integration.rst is written; no release commit yet.

## Limits as locked

The locked `cells = 62000` is twice the requirements' planned "about 31,000".
It only sets the size ceiling, which the design (35,944 logic cells on r26) is far under. The kit
has no SRAM Liberty at the locked fast corner (-40 C); its -55 C view stands
in (flow/config.mk, signoff/jbd_chip.toml).

## Build and test

The project needs the machine's `signoff` command (the sign-off tool),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`. Only a `SIGNOFF PASS` from `signoff` counts as signed off.

The test command is `.ci/run`. It installs pytest, runs the model tests,
checks that the top-layer check fails on its bad case and that the pin table
of the integration notes matches doc/pads.csv (and fails on a changed
copy), checks that the committed cases match their generator, runs
`signoff run signoff/jbd_chip.toml --only lock,design,bench,coverage,mutants,faults`,
and runs the flow through global placement with the floorplan check, its
bad case without the row blockages (`check-floorplan-bad`), the constraint
checks and `signoff run --early` on the placed database (`make ci`).

`make signoff` rebuilds the chip (`make final sealed-gds`, with
`make route-rounds` for the repair rounds), runs `signoff run
signoff/jbd_chip.toml` on it, then the own checks (`scan-sim`,
`xprop-sim`, `em-check`, `top-layer-check`, `bist-load`, `check-floorplan`,
`check-flow`), the clock report (`clock-report`) and the hand-off views
(`views`, into build/views), failing if any of them fails. Other targets:
`make synth`, `make floorplan`, `make place`, `make cts`, `make grt`,
`make route`, `make eco-route` (one repair round on the routed database),
`make eco` (that, further rounds while a round's verdict is continue, then
fill, GDS and seal again), `make final`, `make sealed-gds`,
`make picture`, `make picture-routed`. Flow runs use 8 threads
(`NUM_CORES`) by default; runs/runs.csv and the run records name the
counts of their stages.
