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

The picture is the routed, filled and sealed chip of r33
(runs/r33_eco.rst): pattern memories along the north edge, the context
memory and the gray-image column in the west, the band memories in the
east by the video pads, and the empty 400 x 400 um keep-out in the
northeast corner. doc/layout_placed.png is the placed chip of runs/r12,
doc/floorplan.png the floorplan as blocks.

**Status: not signed off.** The figures below come from r33 unless another
run is named. r33 is r32, a fresh clone of `e365147` built in an empty
folder with one `make signoff` at 8 threads (runs/r32_clean_checkout.rst),
after one repair round (`make eco`) and `make signoff` at `960215d`. r32's
fill stage and sign-off already ran `8ccaf73` (the pad straps); the stages
before it ran files that no later commit changes. A clean build of the
current commit would run the new repair steps from its first round on, so
r33 is not that build; no clean checkout of one commit has yet produced
this chip.

On r33 sign-off met every check that judges the chip, in every mode and
corner: setup (+0.0097 ns at the slow corner, LVALID's output budget;
+0.126 ns between registers), hold (+0.047 ns), clock slew (138 ps against
150), port skew (0.93 ns against 1.2), every Liberty limit, DRC (no
marker), LVS, antenna, IR drop (0.83%), the grid, gate-level simulation,
equivalence and crossings. Its verdict was **SIGNOFF FAIL** on the record
alone: runs/signoff.csv held r26's figures, and r33 puts 852 endpoints
under exceptions against r26's 824. A second sign-off of the same database
with `--record` (`signoff run signoff/jbd_chip.toml --record`, 7 threads)
wrote r33's figures to runs/signoff.csv and ended **SIGNOFF OPEN**: 28
groups passed, open only the mutants (23 of 30, limit 85%) and the
top_layer 'tool:' row (tb/pending). The own checks (scan
shift, four-state simulation, em-check, top-layer check, floorplan and
constraint checks) and the grid at the BIST load pass on r33.

What changed the chip since r26, each with its cause:

- The BIST load's drop: the north and south pad straps stopped one spacing
  short of the TopMetal2 ring, so four VDD and four VSS pads reached the
  core only round the corners. `flow/pad_straps.tcl` joins them in the
  fill stage (runs/r31_pad_straps.rst); the BIST-load VDD drop at the
  typical corner went from 40.2 mV (r30) to 22.0 mV (r33), and the
  workload's from 1.19% to 0.83%.
- Clock gate buffers: `flow/tree_zones.tcl` moved them into the column
  spines (gray3's 804 um from its gate: 305.8 fF on the gate, port skew
  1.74 ns in shift on r32). The repair now puts them back beside their
  gates, and buffers a macro output still over its load limit.
- DRC: the blocked rows (`040259b`) left none of r26's NW.b1 and TM1.b
  markers; the first version of the pad-strap jumpers broke TV2.a, TV2.b
  and TM1.b on r32, and the jumpers now keep the spacing to every shape.

**RTL freeze: commit `9351003`.** One change since, with its reason from the
clean-checkout sign-off of `043fd7a`: MISO moved from the tri-state pad,
whose delay tables end at 10 pF, to the push-pull `sg13g2_IOPadOut16mA`
(MISO's pad stood at 10.25 pF), and is driven at all times.

## Targets and measured results

Figures name their run; runs/runs.csv has every run. Rows of r33 come from
its full sign-off, with sign-off's own extraction and the kit's SRAM Liberty
at each corner (the SRAMs' fast view is at -55 C, standing in at -40 C).
Rows before the routed chip rest on estimated wires and are estimates.

| target | specification | measured | run (commit) |
|---|---|---|---|
| CLK 115.2 MHz (8.68 ns) at placement | WNS no worse than about -0.43 ns, slow corner, 5% OCV, 0.26 ns uncertainty, scan flops | func and bist WNS -0.05 ns, TNS -0.06 ns, 3 endpoints; shift +4.64 ns; hold +0.02 ns; met | r07 (9351003) |
| global route | no overflow | 0 overflow, 5,358,088 um of wire; setup at the stage's end -0.484 ns, global-route parasitics | r32 (e365147) |
| setup after routing, extracted | no violation, every mode and corner | func and bist, slow / typical / fast: +0.0097 / +0.620 / +0.969 ns (LVALID's output budget; +0.126 ns between registers at the slow corner); shift +7.188 / +7.752 / +8.088 ns; met | r33 sign-off (960215d) |
| hold after routing, extracted | no violation, every mode and corner | slow / typical / fast +0.137 / +0.087 / +0.047 ns; met; the repair added no delay cell | r33 sign-off (960215d) |
| post-route repair | closes in `make signoff` | r32: 3 rounds (limit 4), -0.637, +0.118, +0.112 ns (no gain), two capacitance pins left; r33: one more round with the fixes, clean (8 clock gate buffers back beside their gates, 1 SRAM output buffer); the repair's own extraction, no overflow, no detoured net | r32, r33 |
| detailed route | no violation | 0 router markers; sign-off's routing check: no open, short or rule marker, 4,424,153 um of wire (the 26 bond-pad ports on TopMetal2 are a 'tool:' row) | r33 sign-off (960215d) |
| clock slew | 150 ps at typical | 138.3 ps, 0 of 5,387 pins over; met | r33 sign-off (960215d) |
| port skew, clock skew | port registers within 1.2 ns of their mean | shift port skew 0.932 ns (r32: 1.738 ns, the gray3 capture registers); clock skew 1.489 ns; met | r33 sign-off (960215d) |
| Liberty limits | slew, capacitance and fanout | 28 of 28 items; only the 7 output pads' PAD pins at the 10 pF board load, timed from their delay tables (r32: a clock gate at 305.8 fF, an SRAM output at 65.43 fF) | r33 sign-off (960215d) |
| MISO pad load | 10 pF board load, timed pad | passes on the push-pull pad | r33 sign-off (960215d) |
| decision rate | at most 2.0 cycles per decision | 2.000 (difference of a 65,536 and a 32,768 decision dictionary); 265 cycles of setup per segment | bench workload |
| cell rate | at most 32 cycles per 16 x 16 cell at four lanes | 19.08 cycles with two lanes, 9.54 scaled to four | bench workload |
| lanes | 2 to 4, nearest 31,000 cells | 2 | synth-lanes |
| HSYNC to first dot | at most 10 CLK cycles with zero margin | 8 | bench workload |
| BIST run | at most 8,000 cycles | 5,149 | bench bist |
| cells | about 31,000 (an estimate in the requirements) | 35,944 logic cells; sign-off's synth_cells is 46,937, which counts the synthesized netlist as written, 10,960 of its cells ABC's buffers that the flow removes at the floorplan (REMOVE_ABC_BUFFERS); 50,257 placed cells after the tree and repairs | r33 sign-off (960215d) |
| core, frozen | square, 53% starting utilization | 2,086.56 um side (4.354 mm2), 52.83% by the specification's definition; die 2,812.32 um (7.909 mm2), the locked goal | CI floorplan check, r33 sign-off |
| keep-out | 400 x 400 um northeast, no cells, rows or Metal1-5 | clean | CI floorplan check |
| pads | 48: 26 signal, 6 VDD, 6 VSS, 5 IOVDD, 5 IOVSS | 48 in pad-list order on every side | CI floorplan check |
| scan | four chains within ten flops, in on HDATA[3:0], out on HREADY, MISO, IRQ, BUSY | 1,343, 1,344, 1,344 and 1,344 flops on the final netlist, each flushed through (`make scan-sim`) | own checks on r33 |
| four-state simulation | no control output unknown after reset | pass on the final netlist (`make xprop-sim`), MISO a driven 0 while CSn is high | own checks on r33 |
| bench | every run passes | 9 of 9 runs, also from 20 random starts and all ones | CI |
| coverage | 90% of lines and branches | 98.04% lines, 96.19% branches, no exclusion | CI |
| mutants | 85% of 30, 70% of 20 in control | 23 of 30 (77%, open); control 19 of 20 | CI, r33 sign-off |
| LVS | clean | pass, 25 of 25 items | r33 sign-off (960215d) |
| antenna | kit rules | pass | r33 sign-off (960215d) |
| DRC | kit rules | 0 markers, with seal ring and fill (r32: 22 TV2.a, 24 TV2.b and 3 TM1.b at the first pad-strap jumpers; r26: NW.b1 1 and TM1.b 3 from the cut rows) | r33 sign-off (960215d) |
| IR drop, workload | within 3% | 0.83% (10.0 mV) on VDD, 0.78% (9.4 mV) on VSS, the supply pads as sources (r26: 1.19%, 1.01%) | r33 sign-off (960215d) |
| EM, workload | no segment over its limit | em-check passes; worst Metal1 at 94.4% on a 0.26 um cell-pin piece, TopMetal2 4.5% | own checks on r33 |
| IR drop and EM at the BIST load | within 3%, no segment over its limit | VDD drop 19.52 / 21.99 / 25.36 mV and VSS 17.51 / 19.77 / 22.78 mV at slow / typical / fast (3% is 36 mV); em-check passes, worst Metal1 at 95.6% (fast); 133 to 216 mW (estimates, abstract SRAM views) | r33 (`make bist-load`) |
| seal ring and fill | kit rules, density | on the routed GDS (scripts/finish_gds.py), judged by the DRC row | r33 |
| power | (figure only) | 61.85 mW at the workload, 36.52 mW of it in the clock network | r33 sign-off (960215d) |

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
  signs it off, runs the own checks, the grid at the BIST load, the clock
  report and the hand-off views (`make views`).
- On r33: timing in every mode and corner, clock slew and port skew, every
  Liberty limit, DRC, LVS, antenna, IR drop at the workload and at the BIST
  load, the grid, gate-level simulation (the bist run and scan included),
  equivalence and crossings; the own checks.

Open, each with its reason (`tb/pending` has the rows that sign-off reads):

- No clean checkout of one commit has built r33's chip: r32 ran
  `e365147` up to the repair rounds and r33 added one repair round of
  `960215d`. The release 1.0 needs one `make signoff` of
  one commit on a fresh clone. The trial t34 ran the current route stage
  and repair on r32's global route, which a clean build repeats: three
  rounds, the last clean at +0.086 ns (the repair's extraction), with no
  fill or sign-off yet (runs/t34_route_trial.rst).
- Mutants: 23 of 30 caught (limit 85%), each survivor's cause in
  `tb/pending`.
- routing top_layer (tool): sign-off counts the 26 signal ports, which
  stand on the bond pads' TopMetal2; tried again on r32 and r33 with
  signoff 1.6d, same result. The top-layer check finds no signal wire above
  Metal5 (`make top-layer-check`).
- Clock tree: `flow/tree_zones.tcl` moves leaf buffers, and the clock gate
  buffers, into the spine beside a macro column; the repair mends what
  that leaves (r32's first round: 4 clock pins over 0.18 ns; r33's round: 8
  clock gate buffers back beside their gates). The tree stage itself is
  unchanged until a full build can judge a change to it.
- em-check's worst segments are 0.26 um Metal1 cell-pin pieces at 94.4%
  (workload) and 95.6% (BIST load, fast corner) of their limit.
- Release 1.0: no release commit yet.

## Limits as locked

The locked `cells = 62000` is twice the requirements' planned "about 31,000".
It only sets the size ceiling, which the design (35,944 logic cells on r33) is far under. The kit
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
