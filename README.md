# JBD halftone decoder chip

**Current release: 1.0.1.** Each release is named by its commit; no tag
is kept on main.

| release | commit | build of record | verdict |
|---|---|---|---|
| 1.0 | `aa1cb31` | r35, `make signoff` of `0e27ae1` on a fresh clone (runs/r35_release.rst); r36, the same of `aa1cb31`, byte for byte equal (runs/r36_release_rebuild.rst) | `--release` SIGNOFF FAIL, on mutants and the routing 'tool:' row |
| 1.0.1 | `b24131e` | r51: r50's build (`make signoff` of `28eb1de`, runs/r50_candidate.rst) through the ECO stages of `2fcf86d` and `make signoff` (runs/r51_eco_stages.rst); r52, `make signoff` of `b24131e` on a fresh clone, another layout with the same verdict (runs/r52_release_rebuild.rst) | `--release` SIGNOFF FAIL, 29 groups passed, on mutants and the routing 'tool:' row |
| 1.1 | not released | candidates r39 to r48 | CLK insertion delay and skew targets missed (section Clock tree) |

Release 1.0.1 is release 1.0's design with the stream rules of the ports
and registers note (doc/interface.rst) in the MQ decoder, the parser, the
band control and the grid, each with a case in the bench's `repairs` run.
Its layout comes from the current flow: the clock tree sized for its
loads, with capture delays, and two ECO stages after the post-route
repair, port skew in shift mode and hold in each mode (doc/plan.rst, Clock
tree and Repair after the tree). `make clock-report` holds each macro's
BIST clock pin to its clock pin. On r51 sign-off passed every check that
judges the chip, in every mode and corner, and every own check passed.

**Not signed off**: the verdict of `signoff run signoff/jbd_chip.toml
--release` is SIGNOFF FAIL on mutants and the routing 'tool:' row, which
the release bars let nothing keep open (section What is closed and what is
open). Figures in this README are r51's unless a row names another run.

Release 1.0.1's commit adds to `2fcf86d` only documents, records,
runs/signoff.csv, comments in two flow files and the removal of two pending
rows. Its tree stage puts the capture groups' registers on their nets in an
order that changes from run to run, so a build of it repeats r51 only up to
placement. r52, one unassisted `make signoff NUM_CORES=7 CPUS=0-6
BIST_LOAD_CPUS=8-13` of `b24131e` on a fresh clone (1 h 48 min), ended
sign-off as r51 did (SIGNOFF OPEN, 29 groups passed, the record against r51's
figures included), with another layout: setup +0.097 ns, hold +0.028 ns,
port skew 0.815 ns, clock skew 1.149 ns (runs/r52_release_rebuild.rst).

Main puts those registers in name order (`fbabc22`), and its builds
repeat: two fresh clones gave the same databases through the tree stage
and the same global route, and builds at 7 and 8 threads took the same
routes as far as they were compared. Main's build r53, `make signoff
NUM_CORES=7` of `fbabc22` on a fresh clone, met setup and hold in every mode and corner (+0.164 and +0.022 ns),
port skew (1.001 ns) and the record, and failed DRC on one Metal2 notch
(M2.b) inside one net, which the router's own check did not report
(runs/r53_repeat.rst); r56 repeated r53 and its marker
(runs/r56_drc_marker.rst). Main's `make signoff` now runs a stage after the
hold stage, `make eco-drc` (flow/eco_drc.tcl), that routes again the nets
at the markers listed in flow/drc_markers.csv. r57, `make signoff
NUM_CORES=7` of `4ad34f8` on a fresh clone, ended SIGNOFF OPEN with 29
groups passed and DRC at 0 markers, open only on the two pending rows
(mutants, routing), with setup +0.164 ns and hold +0.022 ns as r53; every
own check passed (runs/r57_drc_marker_signoff.rst). e2, r56's build carried
through the stage, gave the same routed database and the same verdict. Main's other commits after the release
change documents, records, comments and a pending row's text.

Release 1.0 still
builds from its commit:

    git clone <this repository> jbd-1.0 && cd jbd-1.0
    git checkout aa1cb31
    make signoff NUM_CORES=8 CPUS=0-7

Release 1.0 had no ECO script or metal patch outside `make signoff`, so
none is kept apart.

The JBD chip renders JBIG2 halftone regions for a 50 ppm, 600 dpi mono laser
printer. A formatter writes pattern-dictionary and halftone-region segments into
a byte-wide host port; the chip decodes them with an MQ arithmetic decoder into
eleven on-chip SRAMs, composes the patterns into 12-line half-bands and streams
finished lines to the engine's video input. It is built in IHP SG13G2 at
115.2 MHz, with the kit's standard cells, SRAM macros and I/O pads in a 48-pad
ring, from SystemVerilog RTL to layout on OpenROAD-flow-scripts with our own Tcl
hooks. doc/integration.rst has the pins, supplies, timing, test and views for
chip integration.

![Routed chip](doc/layout_routed.png)

The routed, filled and sealed chip of r51: pattern memories along the north
edge, the context memory and the gray-image column in the west, the band
memories in the east by the video pads, and the empty 400 x 400 um keep-out
in the northeast corner.

## Clock tree

The clock tree is built for its loads (doc/plan.rst, Clock tree and Macro
clock chains): a buffer beside each clock pad, no dummy loads, repeaters
every 400 um, taps that balance the clock gates' and clock multiplexers'
branches with the other CLK registers, a chain of clock buffers from the
pad to each macro or facing pair of macros, capture delays that keep each
macro's lead over the registers that capture its outputs, and every buffer
sized for its load. On r51 the clock network takes 20.65 of the chip's
46.17 mW at the workload; release 1.0's tree (r35) took 36.51 of 61.85 mW
(runs/r37_clock_baseline.rst).

This tree meets release 1.1's power targets and misses its CLK targets:
the registers arrive 1.936 to 3.476 ns after the pad at the slow corner,
skew 1.540 ns, against at most 2.5 and 0.7 ns (section Release 1.1
targets). Release 1.1 is therefore not released. The macros' leads pull
against the 2.5 ns bound: the macros' chains arrive 1.1 to 1.7 ns after
the pad, so the capture registers of band0 to band3, gray0 and gray1 must
arrive 2.2 to 2.5 ns after it, more with a margin for routing, and the
flow bounds them at 2.95 ns on the tree stage. The latest registers hang on
a branch of the register tree that zigzags across the band column, whose
macros no vertical wire may cross, and the router takes some clock nets
round the column's west side. The next step is that branch: a register
tree whose nets in the band column stay within one channel or reach it
clear of the column's west side. The candidates r39 to r48 and their trials
have their figures and causes in runs/ (runs.csv, runs/r39_candidate.rst to
runs/r48_candidate.rst, runs/t38_tree_trials.rst to
runs/t46_far_sink_trials.rst).

| release 1.0 (r35) | release 1.0.1 (r51) |
|---|---|
| ![Clock tree of r35](doc/clock_tree_r35.png) | ![Clock tree of r51](doc/clock_tree_r51.png) |

The clock nets of the routed chips over the floorplan, each a star from
its driver to its sinks, coloured from the pad (blue) to the leaves (pale
red) by `scripts/clock_tree_picture.py`. Release 1.0's leaf buffers stand in
rows at the ends of the central channel with leaf nets up to 1.75 mm long
(970 mm of stars in all). Release 1.0.1's stand among their registers; its
macro chains run from the pad down the middle of the core and along the
channels to the macros' pins, its capture delay groups stand by the
macros' capture registers, and the register tree's stars that cross the
band column (east) between its channels are the branch that sets its
latest registers.

## Targets and measured results

Figures name their run; runs/runs.csv has every run. Rows of r51 and r35
come from their full sign-off, with sign-off's own extraction and the kit's
SRAM Liberty at each corner (the SRAMs' fast view is at -55 C, standing in
at -40 C). Rows before the routed chip rest on estimated wires and are
estimates.

| target | specification | release 1.0.1 (r51) | release 1.0 (r35) |
|---|---|---|---|
| CLK 115.2 MHz (8.68 ns) at placement | WNS no worse than about -0.43 ns, slow corner, 5% OCV, 0.26 ns uncertainty, scan flops | not read | r07 (`9351003`): func and bist WNS -0.05 ns, TNS -0.06 ns, 3 endpoints; shift +4.64 ns; hold +0.02 ns; met |
| global route | no overflow | 0 overflow, 5,090,572 um of wire; setup at the stage's end -0.278 ns, global-route parasitics | 0 overflow, 5,358,088 um; -0.484 ns |
| setup after routing, extracted | no violation, every mode and corner | func and bist, slow / typical / fast: +0.052 / +0.891 / +1.179 ns; shift +6.480 / +7.089 / +7.384 ns; met | +0.0097 / +0.620 / +0.969 ns (LVALID's output budget); shift +7.192 / +7.754 / +8.089 ns; met |
| hold after routing, extracted | no violation, every mode and corner | slow / typical / fast +0.196 / +0.121 / +0.014 ns; met | +0.170 / +0.067 / +0.015 ns; met |
| post-route repair | closes in `make signoff` | 1 round, clean (+0.050 ns on the repair's own extraction), no clock edit; then the port skew stage (1 capture delay taken out) and the hold stage (22 delay cells) | 3 rounds (limit 4): -0.649, -0.507, +0.086 ns, clean; 12 clock edits |
| detailed route | no violation | 0 router markers; sign-off's routing check: no open, short or rule marker, 4,155,847 um of wire (the 26 bond-pad ports on TopMetal2 are a 'tool:' row) | 0 markers; 4,423,253 um |
| clock slew | 150 ps at typical | 90.1 ps; met | 138.2 ps; met |
| port skew, clock skew | port registers within 1.2 ns of their mean | port skew 1.122 ns; clock skew 1.466 ns; met | 0.948 ns; 1.508 ns; met |
| Liberty limits | slew, capacitance and fanout | 28 of 28 items; only the 7 output pads' PAD pins at the 10 pF board load, timed from their delay tables | 28 of 28 |
| MISO pad load | 10 pF board load, timed pad | passes on the push-pull pad | passes |
| BIST clock pins | each macro's BIST clock pin on its clock pin's net, within 5 ps | every pair on one net, at most 0.2 ps apart, func and bist, slow and fast (48 pairs); `make clock-pins-bad` fails as it must (+0.122 ns on a split pin) | no figure (the check came later) |
| decision rate | at most 2.0 cycles per decision | 2.000 (difference of a 65,536 and a 32,768 decision dictionary); 265 cycles of setup per segment (bench workload) | the same |
| cell rate | at most 32 cycles per 16 x 16 cell at four lanes | 19.08 cycles with two lanes, 9.54 scaled to four (bench workload) | the same |
| lanes | 2 to 4, nearest 31,000 cells | 2 (synth-lanes) | 2 |
| HSYNC to first dot | at most 10 CLK cycles with zero margin | 8 (bench workload) | 8 |
| BIST run | at most 8,000 cycles | 5,149 (bench bist) | 5,149 |
| cells | about 31,000 (an estimate in the requirements) | 36,133 logic cells; sign-off's synth_cells is 47,031, which counts ABC's buffers that the flow removes at the floorplan; 49,682 placed cells after the tree, repairs and ECO stages | 35,944; 46,937; 50,172 |
| core, frozen | square, 53% starting utilization | 2,086.56 um side (4.354 mm2), 52.88% by the specification's definition (floorplan check); die 2,812.32 um (7.909 mm2), the locked goal | 2,086.56 um side (4.354 mm2), 52.83%; die 2,812.32 um (7.909 mm2) |
| keep-out | 400 x 400 um northeast, no cells, rows or Metal1-5 | clean (floorplan check) | clean |
| pads | 48: 26 signal, 6 VDD, 6 VSS, 5 IOVDD, 5 IOVSS | 48 in pad-list order on every side (floorplan check) | the same |
| scan | four chains within ten flops, in on HDATA[3:0], out on HREADY, MISO, IRQ, BUSY | 1,351, 1,352, 1,352 and 1,352 flops on the final netlist, each flushed through (`make scan-sim`) | 1,343, 1,344, 1,344 and 1,344 |
| four-state simulation | no control output unknown after reset | pass on the final netlist (`make xprop-sim`) | pass |
| bench | every run passes | 10 of 10 runs, the repairs run included, on the RTL; gate-level simulation 20 of 20 on the synthesized and final netlists | 9 of 9; 18 of 18 |
| coverage | 90% of lines and branches | 98.18% lines, 96.99% branches, no exclusion | 98.04%, 96.19% |
| mutants | 85% of 30, 70% of 20 in control | 23 of 30 (77%, open); control 19 of 20 | the same |
| LVS | clean | pass, 25 of 25 items | pass |
| antenna | kit rules | pass | pass |
| DRC | kit rules | 0 markers, with seal ring and fill | 0 markers |
| IR drop, workload | within 3% | 0.41% (4.88 mV), the supply pads as sources | 0.83% (10.0 mV) |
| EM, workload | no segment over its limit | em-check passes; worst Metal1 at 30.5% on a 0.26 um cell-pin piece | em-check passes; worst Metal1 93.6% |
| IR drop and EM at the BIST load | within 3%, no segment over its limit | VDD drop 17.09 / 19.16 / 22.66 mV and VSS 14.63 / 16.44 / 19.38 mV at slow / typical / fast (3% is 36 mV); em-check passes, worst Metal1 at 56.6% (fast) (estimates, abstract SRAM views) | VDD 19.52 / 21.99 / 25.36 mV, VSS 17.51 / 19.77 / 22.78 mV; worst Metal1 95.7% (estimates) |
| seal ring and fill | kit rules, density | on the routed GDS (scripts/finish_gds.py), judged by the DRC row | the same |
| power | (figure only) | 46.17 mW at the workload, 20.65 mW of it in the clock network | 61.85 mW, 36.51 mW |
| hand-off views | every view from `make views` | GDS, LEF, netlists, Liberty and SPEF at three corners, SDC of three modes; view-check passes at every corner | GDS, LEF, netlists, Liberty and SPEF at three corners, SDC of three modes |

### Release 1.1 targets

Release 1.0 (r35) beside release 1.0.1 (r51), whose tree is the current
flow's. Clock figures are CLK at the registers, func mode, slow corner,
sign-off's extraction (`make clock-report`); the leads and the LVALID window
are read from sign-off's timing. The candidates r39 to r48 have their
figures against these targets in their run records.

| target | 1.1 goal | 1.0 (r35) | 1.0.1 (r51) |
| --- | --- | --- | --- |
| clock network power at the workload | at most 22 mW | 36.51 mW | 20.65 mW, met |
| total power at the workload | at most 50 mW | 61.85 mW | 46.17 mW, met |
| CLK insertion delay, largest | at most 2.5 ns | 3.647 ns | 3.476 ns, missed |
| CLK skew at the registers | at most 0.7 ns | 1.389 ns | 1.540 ns, missed, over 1.0's |
| sign-off's clock skew | no worse than 1.508 ns | 1.508 ns | 1.466 ns, met |
| HCLK and SCLK registers in shift | with the CLK registers | 2.969 to 3.846 ns against 2.258 to 3.846 | 2.052 to 3.141 ns against 1.936 to 3.476, met |
| macro lead over capture registers | at least release 1.0's | 0.567 to 1.011 ns | 0.710 to 1.204 ns, met at every macro |
| setup and hold, every mode and corner | met | met | met (+0.052, +0.014 ns) |
| LVALID window | met | +0.010 ns | +0.375 ns |
| post-route clock edits | none | 2 twins, 10 gate buffers moved, 26 buffers | none in the repair round; the port skew stage took one capture delay out |
| clock slew, port skew, Liberty limits | as release 1.0 | 138.2 ps, 0.948 ns, 28 of 28 | 90.1 ps, 1.122 ns, 28 of 28, met |
| DRC with seal ring and fill, LVS, antenna | clean | 0 markers, 25 of 25, pass | 0 markers, 25 of 25, pass, met |
| IR drop and em-check at the workload | within 3%, no segment over | 0.83%, worst Metal1 93.6% | 0.41%, worst Metal1 30.5%, met |
| gate-level simulation, equivalence, crossings | pass | pass | met |
| scan shift, four-state simulation | pass | pass | met |
| BIST load, IR drop and em-check | within 36 mV, no segment over | 25.36 mV worst (fast) | VDD 22.66 mV, VSS 19.38 mV worst (fast), worst Metal1 56.6%, met (estimates) |
| floorplan, flow and top-layer checks; views and view-check | pass | pass | met, view-check at every corner |

## What is closed and what is open

Closed:

- Specification (doc/plan.rst, doc/interface.rst), design review table
  (doc/design_review.rst, each cover naming its run or test), integration
  notes with the pin table generated from doc/pads.csv
  (doc/integration.rst, scripts/pad_table.py) and the pad list. The ports
  and registers note says what the chip does at a late or unknown height,
  at page information before an end of page, for LINE and LAST_SEGMENT
  after a reset and for HREADY after a reset with a slow HCLK.
- Reference model, generated test cases and 38 model tests; the RTL of every
  unit, all eleven macros and all 48 pads; the self-checking testbench with
  ten runs, 98% line coverage and a planted BIST fault that the bist run
  catches.
- The bench's `repairs` run (the MQ decoder's look-ahead and marker
  starts, regions of unknown height, below H and beyond W, empty page
  information, misplaced ends) passes on the RTL and on r51's final
  netlist.
- One `make signoff` on a fresh clone rebuilds the chip, repeats the
  post-route repair in rounds until it is clean or gains nothing
  (`make route-rounds`, limit 4), runs the port skew and hold stages, signs
  it off, runs the own checks, the grid at the BIST load, the clock report
  with the BIST clock pin check and its bad input, and the hand-off views
  (`make views`, into build/views).
- On r51: timing in every mode and corner, clock slew and port skew, every
  Liberty limit, DRC, LVS, antenna, IR drop at the workload and at the BIST
  load, the grid, gate-level simulation (the repairs, bist and scan runs
  included), equivalence and crossings; the own checks; the record
  (`signoff run --record` on r51 wrote runs/signoff.csv).

Open, each with its reason (`tb/pending` has the rows that sign-off reads):

- Not signed off: `signoff run --release` ends SIGNOFF FAIL on the two rows
  below, which the release bars let nothing keep open (on r51, 29 groups
  passed, record included).
- Mutants: 23 of 30 caught (limit 85%), each survivor's cause in
  `tb/pending`.
- routing top_layer (tool): sign-off counts the 26 signal ports, which
  stand on the bond pads' TopMetal2; tried again on r35 (2026-12-25), on
  r39 to r48 (2026-12-26) and twice on r51 (2026-12-27) with signoff 1.6d,
  same result (26 ports at their pad centres). The top-layer check finds no
  signal wire above Metal5 (`make top-layer-check`).
- Release 1.0.1's layout, r51, does not rebuild byte for byte from its
  commit: its flow put the capture groups' pins in a changing order. r52,
  its rebuild, is another layout with the same verdict. Main's flow
  repeats from `fbabc22` on.
- Main's DRC marker stage: r53 and r56 (fresh builds of `fbabc22` and
  `d2b2dca`) failed DRC on one M2.b marker (a 0.2099 um corner spacing
  inside `net6863` at 1,177.44, 1,323.67 um) that the router did not
  report. The stage `make eco-drc` routes that net again; r57, a fresh
  build of `4ad34f8`, passed sign-off's DRC with 0 markers
  (runs/r57_drc_marker_signoff.rst). The list of markers is written by
  hand from sign-off's report: a new marker on another build needs a new
  row in flow/drc_markers.csv and another build.
- Release 1.1 (clock tree): CLK's insertion delay and skew targets are
  missed; the tree meets the power targets (section Clock tree).
- Thin margins, each met on r51: hold at the fast corner +0.014 ns; setup
  +0.052 ns at the slow corner.
- The Liberty models of the chip carry no on-chip variation
  (write_timing_model leaves the derates out). `make view-check` compares
  them with the flat chip's nominal slack; CSn's setup, bounded by a
  crossing's set_max_delay, is not compared (doc/integration.rst, Hand-off
  views).

## Limits as locked

The locked `cells = 62000` is twice the requirements' planned "about 31,000".
It only sets the size ceiling, which the design (36,133 logic cells on r51) is far under. The kit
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
copy), that the timing-view comparison passes r35's slow-corner slacks
and fails on a copy with one slack changed, checks that the committed
cases match their generator, runs
`signoff run signoff/jbd_chip.toml --only lock,design,bench,coverage,mutants,faults`,
and runs the flow through global placement with the floorplan check, its
bad case without the row blockages (`check-floorplan-bad`), the constraint
checks and `signoff run --early` on the placed database (`make ci`).

`make signoff` rebuilds the chip (`make final sealed-gds`, with
`make route-rounds` for the repair rounds and then `make eco-port-skew`
`make eco-hold` and `make eco-drc`), runs `signoff run signoff/jbd_chip.toml` on it, then
the own checks (`scan-sim`, `xprop-sim`, `em-check`, `top-layer-check`,
`bist-load`, `check-floorplan`, `check-flow`), the clock report
(`clock-report`, with the BIST clock pin check, and `clock-pins-bad`, which
must see that check fail on a split pin) and the hand-off views
(`views`, into build/views, ending with `view-check`, the comparison of
the Liberty models with the flat chip), failing if any of them fails. Other targets:
`make synth`, `make floorplan`, `make place`, `make cts`, `make grt`,
`make route`, `make tree-report` (the tree stage's clock report, macro
leads, video window and clock power by class, the last from a sign-off
power run's activity), `make eco-route` (one repair round on the routed database),
`make eco` (that, further rounds while a round's verdict is continue, then
fill, GDS and seal again), `make final`, `make sealed-gds`,
`make picture`, `make picture-routed`. Flow runs use 8 threads
(`NUM_CORES`) by default (release 1.0.1 was built at 7), and the BIST load's activity 6 (`BIST_LOAD_JOBS`,
on `BIST_LOAD_CPUS` when given); runs/runs.csv and the run records name the
counts of their stages.

`make signoff` builds the BIST load's activity beside sign-off, on
`BIST_LOAD_CPUS`. Unassisted, `make signoff NUM_CORES=8 CPUS=0-7
BIST_LOAD_CPUS=8-13` took 2 h 25 min to 2 h 36 min from a fresh clone
(r39, r41 and r42, each with two repair rounds); it exits non-zero while
sign-off fails. At 7 threads, `make signoff NUM_CORES=7 CPUS=0-6
BIST_LOAD_CPUS=8-13` took 1 h 48 min on r52 (one repair round); r53
(two rounds, 7 threads) reached sign-off's verdict 3 h 21 min after its
start.
