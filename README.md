# JBD halftone decoder chip

**Current release: 1.0.** Each release is named by its commit; no tag
is kept on main.

| release | commit | build of record | verdict |
|---|---|---|---|
| 1.0 | `aa1cb31` | r35, `make signoff` of `0e27ae1` on a fresh clone (runs/r35_release.rst); r36, the same of `aa1cb31`, byte for byte equal (runs/r36_release_rebuild.rst) | `make signoff` SIGNOFF OPEN; `--release` SIGNOFF FAIL, on mutants and the routing 'tool:' row |
| 1.1 | not released | candidates of `make signoff` on a fresh clone: r39 (`2eeb587`), r41 (`bc3f0f4`), r42 (`6531743`), r43 (`348bab8`, stopped after sign-off's slack group), r44 (`c7c1553`), r45 (`9c7c082`, stopped after sign-off's clocks group), r46 (`bf1f9ae`), r47 (`d33240b`, stopped at global route), r48 (`591d1ea`, stopped before its views) (runs/r39_candidate.rst to runs/r48_candidate.rst) | r39: SIGNOFF FAIL, hold (-0.213 ns) and record; r41: SIGNOFF FAIL, setup (-1.052 ns), slew at two macro inputs and record; r42: SIGNOFF FAIL on record alone, band2's and band3's leads short, clock network 22.009 mW, CLK skew 1.556 ns; r43: hold failed (-0.071 ns, fast); r44: SIGNOFF FAIL, clocks (port skew 1.649 ns in shift) and record; r45: clocks failed (port skew 1.334 ns in shift); r46: SIGNOFF FAIL on record alone, CLK skew 1.405 ns (1.0: 1.389) and 2 repair clock buffers; r47: GRT-0116 at global route; r48: SIGNOFF FAIL, clocks (port skew 1.2134 ns in shift) and record, no repair clock edit; mutants and routing open on each; not released |

The release commit of 1.0 adds to `0e27ae1` only documents and records
(this README, doc/*.rst, the layout picture, runs/), which no stage of the
flow reads; sign-off reads runs/signoff.csv, which holds r35's figures.
**Not signed off**: the verdict of `make signoff` is SIGNOFF OPEN and that
of `signoff run signoff/jbd_chip.toml --release` is SIGNOFF FAIL, on the
same two open rows, since the release bars let nothing stay open (section
What is closed and what is open). Figures in this README are release
1.0's (r35) unless a row names release 1.1's candidates (r39 to r48) or a
trial of runs/t40_tree_trials.rst or runs/t42_capture_trials.rst.

Release 1.0 still builds from its commit:

    git clone <this repository> jbd-1.0 && cd jbd-1.0
    git checkout aa1cb31
    make signoff NUM_CORES=8 CPUS=0-7

At `aa1cb31` the BIST load's activity is built after sign-off on two
threads, most of it Verilator's build of the final netlist, so that run
takes well over r35's 2 h 10 min, which had the activity built beside
sign-off by hand (`make build/own/bist_load/bist.vcd BIST_LOAD_JOBS=6
CPUS=8-13` once `6_final.v` exists).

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

The routed, filled and sealed chip of r35: pattern memories along the north
edge, the context memory and the gray-image column in the west, the band
memories in the east by the video pads, and the empty 400 x 400 um keep-out
in the northeast corner.

On r35 sign-off met every check that judges the chip, in every mode and
corner: setup (+0.0097 ns at the slow corner, LVALID's output budget;
+0.086 ns between registers), hold (+0.015 ns), clock slew (138 ps against
150), port skew (0.95 ns against 1.2), every Liberty limit, DRC (no
marker), LVS, antenna, IR drop (0.83%), the grid, gate-level simulation,
equivalence and crossings. Open are the mutant score (23 of 30 against 85%)
and the top_layer 'tool:' row. The own checks (scan shift, four-state
simulation, em-check, top-layer check, floorplan and flow checks), the grid
at the BIST load and the hand-off views pass in the same `make signoff`.

**RTL freeze: commit `9351003`.** One change since, with its reason from the
clean-checkout sign-off of `043fd7a`: MISO moved from the tri-state pad,
whose delay tables end at 10 pF, to the push-pull `sg13g2_IOPadOut16mA`
(MISO's pad stood at 10.25 pF), and is driven at all times.

**After the release.** The flow repeats itself at a fixed thread count:
r35's stages up to the tree gave r32's database byte for byte, its repair
rounds those of the trial t34, and r36 r35's final database. Since the
release, `b6b4cfb` adds `make view-check` to `make views` (the Liberty
models against the flat chip), which changes no stage of the flow.

The clock tree has since been rebuilt for its loads (doc/plan.rst, Clock
tree), which moves most figures, so `make signoff` of the current commit no
longer reproduces release 1.0's: its record check fails against
runs/signoff.csv, which still holds r35's figures, on power, cell area and
wire length. Release 1.0 spent 36.51 of its 61.85 mW in the clock network
(runs/r37_clock_baseline.rst): 1,473 `sg13g2_buf_16` in the tree, 680 dummy
loads, and a tree stage that moved 600 buffers after the tree was built.
The new tree has buffers beside the clock pads, no dummy loads, repeaters
every 400 um, taps that balance the clock gates' and clock multiplexers'
branches and give the macros their lead, and buffers sized for their loads
(runs/t38_tree_trials.rst). The release 1.1 candidate r39 (block below)
cut the clock network to 18.64 mW and the total to 43.98 mW, and CLK's
insertion delay to 2.065 to 2.938 ns at the slow corner (skew 0.873 ns;
targets 2.5 and 0.7 ns). It failed hold at band2's write data (-0.213 ns),
after the repair buffered band2's clock pin in each of its four rounds
(runs/r39_candidate.rst), so it is not released.

The third attempt (runs/t40_tree_trials.rst) gives the macros' clock pins
chains of clock buffers of their own from a root beside the CLK pad's
buffer, on paths clear of the other macros, in place of r39's single taps
that drove up to 1.5 mm of wire; it sets the flow's clock wire estimate to
sign-off's extraction of r39's clock nets, so that the tree stage reads
r39's registers within 0.02 ns of sign-off on average, and chooses the
branch taps with TEST held high (doc/plan.rst, Clock tree). Its candidate
r41, `make signoff` of `bc3f0f4` on a fresh clone, met hold in every mode
and corner (+0.041 ns at the fast corner) and the power targets (clock
network 18.43 mW, total 43.78 mW), and its repair put no buffer on a macro
clock pin (5 on three lane branches). It failed setup at band0's write
data (-1.052 ns: a chip-long input path with a hold delay cell, against
band0's clock at 1.566 ns) and the slew limit at gray0's and gray1's
`A_BM[61]`, and missed CLK's insertion delay and skew (1.991 to 3.065 ns,
skew 1.074 ns) and seven macros' leads (runs/r41_candidate.rst). The
fourth attempt (runs/t42_capture_trials.rst) adds capture delays, which move
each macro's early capture registers to a leaf buffer of their own behind
one to five `sg13g2_buf_2` until the macro has release 1.0's lead and a
margin for routing; it repairs setup only at global route, whose estimate
reads the clock 0.55 ns late (r41's hold cell on band0's write data came
from there), and sizes each buffer that a post-route repair round adds for
its estimated load (r41's `sg13g2_buf_1` splits) (doc/plan.rst, Clock tree
and Repair after the tree). Its first candidate, r42 (`6531743`, margin
0.25 ns), failed sign-off on its record check alone, as a candidate must,
with mutants and routing open as on release 1.0: setup +0.095 ns, hold
+0.021 ns at the fast corner, no hold delay cell from global route. It
left band2's and band3's leads 0.105 and 0.017 ns short, the clock network
at 22.009 mW (target 22) and the drain's registers at 3.559 ns, behind a
capture delay hung across band2 (runs/r42_candidate.rst). The second, r43
(`348bab8`, margin 0.35 ns), met every macro's lead at sign-off, and failed
hold at lanes[1]'s write address scan inputs (-0.071 ns) after its repair
had moved that lane's gate buffer in each of three rounds
(runs/r43_candidate.rst). The third, r44 (`c7c1553`), moved a gate buffer
back only beyond 40 um and put each capture group's first delay beside the
group's old driver: hold and setup held (+0.025 and +0.110 ns), every
macro had release 1.0's lead, the clock network took 21.49 mW and the
total 46.83 mW, but the `sg13g2_buf_2` delays now drove the wires to their
groups, the CLK registers reached 4.171 ns and sign-off failed port skew in
shift (1.649 ns at band3's collar capture registers; runs/r44_candidate.rst).
`5ef05f3` feeds each group from its old leaf's output net, whose wire
already reaches the group, with the bound at 2.95 ns. Its build r45 failed
port skew in shift (1.334 ns), behind a leaf net to band2's collar capture
group that the global router took round 2,703 um of wire for 183 um of
half perimeter (runs/r45_candidate.rst). r46 (`bf1f9ae`, which also buffers
any register over 200 um from its leaf driver at the tree stage) failed
sign-off on its record check alone: every lead met, setup +0.126 ns, hold
+0.019 ns, clock network 20.60 mW, total 45.95 mW, sign-off's clock skew
1.338 ns and port skew 0.965 ns. Its CLK registers' skew, 1.405 ns, is
0.016 ns worse than release 1.0's, and its repair still added 2 clock
buffers, on two lane leaf nets whose far registers sat across band3 from
their drivers (runs/r46_candidate.rst). `d33240b` moves such registers to a
leaf of the same clock gate on their side (runs/t46_far_sink_trials.rst);
its build r47 stopped at global route, whose incremental route after
repair_design ended with overflow of 1 (GRT-0116). The current commit's
flow, `591d1ea`, lets those incremental routes end congested, as the main
route may, and unmarks the guides for the detailed router. Its build r48
made no clock edit in the post-route repair (the first build since release
1.0 to make none), met setup, hold and every lead, and failed port skew in
shift by 0.013 ns (1.2134 ns) at band2's port capture registers, which
came later than on r46: the CLK registers reached 3.934 ns, skew 1.951 ns,
and sign-off's clock skew was 1.858 ns (runs/r48_candidate.rst).

| release 1.0 (r35) | release 1.1 candidate (r39) | release 1.1 candidate (r41) | release 1.1 candidate (r48) |
|---|---|---|---|
| ![Clock tree of r35](doc/clock_tree_r35.png) | ![Clock tree of r39](doc/clock_tree_r39.png) | ![Clock tree of r41](doc/clock_tree_r41.png) | ![Clock tree of r48](doc/clock_tree_r48.png) |

The clock nets of the routed chips over the floorplan, each a star from
its driver to its sinks, coloured from the pad (blue) to the leaves (pale
red) by `scripts/clock_tree_picture.py`. Release 1.0's leaf buffers stand in
rows at the ends of the central channel with leaf nets up to 1.75 mm long
(970 mm of stars in all); r39's stand among their registers (359 mm). The
long green lines of r39 are its macro taps, and the short ones to the
macros' lower corners the repair's buffers, placed by the macros' origins
(runs/r39_candidate.rst). r41's macro chains run from the pad down the
middle of the core and along the channels to the macros' pins (323 mm of
stars). r48 adds the capture delays' groups, by the macros' capture
registers, and shows the register tree's stars that cross the band column
(east) between its channels, the branch that sets its latest registers.

`make signoff` now builds the BIST load's activity beside sign-off, on
`BIST_LOAD_CPUS` with `BIST_LOAD_JOBS` threads (6 by default), with
`make signoff NUM_CORES=8 CPUS=0-7 BIST_LOAD_CPUS=8-13` as the unassisted
command. On r39 that run took 2 h 36 min from a fresh clone, with the
activity ready before sign-off's verdict (2 h 21 min), on r41 2 h 25 min
(verdict after 2 h 6 min, two repair rounds), and on r42 2 h 31 min (two
repair rounds, with r43 beside it from its second hour); each exits
non-zero, since sign-off failed.

## Targets and measured results

Figures name their run; runs/runs.csv has every run. Rows of r35 come from
its full sign-off, with sign-off's own extraction and the kit's SRAM Liberty
at each corner (the SRAMs' fast view is at -55 C, standing in at -40 C).
Rows before the routed chip rest on estimated wires and are estimates.

| target | specification | measured | run (commit) |
|---|---|---|---|
| CLK 115.2 MHz (8.68 ns) at placement | WNS no worse than about -0.43 ns, slow corner, 5% OCV, 0.26 ns uncertainty, scan flops | func and bist WNS -0.05 ns, TNS -0.06 ns, 3 endpoints; shift +4.64 ns; hold +0.02 ns; met | r07 (9351003) |
| global route | no overflow | 0 overflow, 5,358,088 um of wire; setup at the stage's end -0.484 ns, global-route parasitics | r35 (0e27ae1) |
| setup after routing, extracted | no violation, every mode and corner | func and bist, slow / typical / fast: +0.0097 / +0.620 / +0.969 ns (LVALID's output budget; +0.086 ns between registers at the slow corner); shift +7.192 / +7.754 / +8.089 ns; met | r35 sign-off (0e27ae1) |
| hold after routing, extracted | no violation, every mode and corner | slow / typical / fast +0.170 / +0.067 / +0.015 ns; met; the repair added no delay cell | r35 sign-off (0e27ae1) |
| post-route repair | closes in `make signoff` | 3 rounds (limit 4): -0.649, -0.507, +0.086 ns, clean (8 clock gate buffers back beside their gates); the repair's own extraction, no overflow, no detoured net | r35 (0e27ae1) |
| detailed route | no violation | 0 router markers; sign-off's routing check: no open, short or rule marker, 4,423,253 um of wire (the 26 bond-pad ports on TopMetal2 are a 'tool:' row) | r35 sign-off (0e27ae1) |
| clock slew | 150 ps at typical | 138.2 ps; met | r35 sign-off (0e27ae1) |
| port skew, clock skew | port registers within 1.2 ns of their mean | port skew 0.948 ns; clock skew 1.508 ns; met | r35 sign-off (0e27ae1) |
| Liberty limits | slew, capacitance and fanout | 28 of 28 items; only the 7 output pads' PAD pins at the 10 pF board load, timed from their delay tables | r35 sign-off (0e27ae1) |
| MISO pad load | 10 pF board load, timed pad | passes on the push-pull pad | r35 sign-off (0e27ae1) |
| decision rate | at most 2.0 cycles per decision | 2.000 (difference of a 65,536 and a 32,768 decision dictionary); 265 cycles of setup per segment | bench workload |
| cell rate | at most 32 cycles per 16 x 16 cell at four lanes | 19.08 cycles with two lanes, 9.54 scaled to four | bench workload |
| lanes | 2 to 4, nearest 31,000 cells | 2 | synth-lanes |
| HSYNC to first dot | at most 10 CLK cycles with zero margin | 8 | bench workload |
| BIST run | at most 8,000 cycles | 5,149 | bench bist |
| cells | about 31,000 (an estimate in the requirements) | 35,944 logic cells; sign-off's synth_cells is 46,937, which counts the synthesized netlist as written, 10,960 of its cells ABC's buffers that the flow removes at the floorplan (REMOVE_ABC_BUFFERS); 50,172 placed cells after the tree and repairs | r35 sign-off (0e27ae1) |
| core, frozen | square, 53% starting utilization | 2,086.56 um side (4.354 mm2), 52.83% by the specification's definition; die 2,812.32 um (7.909 mm2), the locked goal | floorplan check, r35 sign-off |
| keep-out | 400 x 400 um northeast, no cells, rows or Metal1-5 | clean | floorplan check on r35 |
| pads | 48: 26 signal, 6 VDD, 6 VSS, 5 IOVDD, 5 IOVSS | 48 in pad-list order on every side | floorplan check on r35 |
| scan | four chains within ten flops, in on HDATA[3:0], out on HREADY, MISO, IRQ, BUSY | 1,343, 1,344, 1,344 and 1,344 flops on the final netlist, each flushed through (`make scan-sim`) | own checks on r35 |
| four-state simulation | no control output unknown after reset | pass on the final netlist (`make xprop-sim`), MISO a driven 0 while CSn is high | own checks on r35 |
| bench | every run passes | 9 of 9 runs, also from 20 random starts and all ones; the bist run and scan on the final netlist in sign-off's gate-level simulation | CI, r35 sign-off |
| coverage | 90% of lines and branches | 98.04% lines, 96.19% branches, no exclusion | CI, r35 sign-off |
| mutants | 85% of 30, 70% of 20 in control | 23 of 30 (77%, open); control 19 of 20 | CI, r35 sign-off |
| LVS | clean | pass, 25 of 25 items | r35 sign-off (0e27ae1) |
| antenna | kit rules | pass | r35 sign-off (0e27ae1) |
| DRC | kit rules | 0 markers, with seal ring and fill | r35 sign-off (0e27ae1) |
| IR drop, workload | within 3% | 0.83% (10.0 mV) on VDD, 0.78% (9.4 mV) on VSS, the supply pads as sources | r35 sign-off (0e27ae1) |
| EM, workload | no segment over its limit | em-check passes; worst Metal1 at 93.6% on a 0.26 um cell-pin piece | own checks on r35 |
| IR drop and EM at the BIST load | within 3%, no segment over its limit | VDD drop 19.52 / 21.99 / 25.36 mV and VSS 17.51 / 19.77 / 22.78 mV at slow / typical / fast (3% is 36 mV); em-check passes, worst Metal1 at 95.7% (fast); 133 to 216 mW (estimates, abstract SRAM views) | r35 (`make bist-load`) |
| seal ring and fill | kit rules, density | on the routed GDS (scripts/finish_gds.py), judged by the DRC row | r35 |
| power | (figure only) | 61.85 mW at the workload, 36.51 mW of it in the clock network | r35 sign-off (0e27ae1) |
| hand-off views | every view from `make views` | GDS, LEF, netlists, Liberty and SPEF at three corners, SDC of three modes; sizes in runs/r35_release.rst | r35 (`make views`) |

### Release 1.1 targets

Release 1.0 (r35) beside the release 1.1 candidates r42 (`6531743`,
runs/r42_candidate.rst), r44 (`c7c1553`, runs/r44_candidate.rst) and r46
(`bf1f9ae`, runs/r46_candidate.rst); r39's and r41's figures are in
runs/r39_candidate.rst and runs/r41_candidate.rst, r43's and r45's, each
stopped after a failed sign-off group, in runs/r43_candidate.rst and
runs/r45_candidate.rst. Clock figures are CLK at the registers, func mode,
slow corner, sign-off's extraction (`make clock-report`, or its script on
the candidate's extraction).

| target | 1.1 goal | 1.0 (r35) | r42 | r44 | r46 |
| --- | --- | --- | --- | --- | --- |
| clock network power at the workload | at most 22 mW | 36.51 mW | 22.009 mW, missed | 21.49 mW, met | 20.60 mW, met |
| total power at the workload | at most 50 mW | 61.85 mW | 47.36 mW, met | 46.83 mW, met | 45.95 mW, met |
| CLK insertion delay, largest | at most 2.5 ns | 3.647 ns | 3.559 ns, missed | 4.171 ns, missed, over 1.0's | 3.426 ns, missed |
| CLK skew at the registers | at most 0.7 ns | 1.389 ns | 1.556 ns, missed, over 1.0's | 2.159 ns, missed, over 1.0's | 1.405 ns, missed, over 1.0's |
| sign-off's clock skew | no worse than 1.508 ns | 1.508 ns | 1.481 ns, met | 2.056 ns, missed | 1.338 ns, met |
| HCLK and SCLK registers in shift | with the CLK registers | 2.969 to 3.846 ns against 2.258 to 3.846 | 2.177 to 2.938 ns against 2.003 to 3.559, met | 2.185 to 2.950 ns against 2.012 to 4.171; port skew failed | 2.212 to 2.974 ns against 2.021 to 3.426, met |
| macro lead over capture registers | at least release 1.0's | 0.567 to 1.011 ns | 0.792 to 1.007 ns, band2 and band3 short | 0.691 to 1.168 ns, met at every macro | 0.802 to 1.180 ns, met at every macro |
| setup and hold, every mode and corner | met | met | met (+0.095, +0.021 ns) | met (+0.110, +0.025 ns) | met (+0.126, +0.019 ns) |
| LVALID window | met | +0.010 ns | +0.327 ns | +0.342 ns | +0.338 ns |
| post-route clock edits | none | 2 twins, 10 gate buffers moved, 26 buffers | 5 buffers on three lane branches | 5 buffers on three lane branches | 2 buffers on two lane leaf nets |
| clock slew, port skew, Liberty limits | as release 1.0 | 138.2 ps, 0.948 ns, 28 of 28 | 79.3 ps, 1.179 ns, 28 of 28, met | 73.0 ps, 1.649 ns (failed), 28 of 28 | 77.1 ps, 0.965 ns, 28 of 28, met |
| DRC with seal ring and fill, LVS, antenna | clean | 0 markers, 25 of 25, pass | met | met | met |
| IR drop and em-check at the workload | within 3%, no segment over | 0.83%, worst Metal1 93.6% | 0.44%, worst Metal1 35.5%, met | 0.45%, worst Metal1 46.3%, met | 0.43%, worst Metal1 35.6%, met |
| gate-level simulation, equivalence, crossings | pass | pass | met | met | met |
| scan shift, four-state simulation | pass | pass | met | met | met |
| BIST load, IR drop and em-check | within 36 mV, no segment over | 25.36 mV worst (fast) | VDD 23.11 mV, VSS 20.00 mV worst (fast), worst Metal1 48.2%, met (estimates) | VDD 23.19 mV, VSS 20.08 mV worst (fast), worst Metal1 50.5%, met (estimates) | VDD 22.85 mV, VSS 19.79 mV worst (fast), worst Metal1 46.2%, met (estimates) |
| floorplan, flow and top-layer checks; views and view-check | pass | pass | met, view-check at every corner | met, view-check at every corner | met, view-check at every corner |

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
- One `make signoff` on a fresh clone rebuilds the chip, repeats the
  post-route repair in rounds until it is clean or gains nothing
  (`make route-rounds`, limit 4), signs it off, runs the own checks, the
  grid at the BIST load, the clock report and the hand-off views
  (`make views`, into build/views). r35 did this for `0e27ae1` in 2 h 10 min
  at 8 threads, exit status 0.
- On r35: timing in every mode and corner, clock slew and port skew, every
  Liberty limit, DRC, LVS, antenna, IR drop at the workload and at the BIST
  load, the grid, gate-level simulation (the bist run and scan included),
  equivalence and crossings; the own checks; the record.

Open, each with its reason (`tb/pending` has the rows that sign-off reads):

- Not signed off: `make signoff` ends SIGNOFF OPEN and `--release`
  SIGNOFF FAIL (29 groups passed, failed mutants and routing), on the two
  rows below.
- Mutants: 23 of 30 caught (limit 85%), each survivor's cause in
  `tb/pending`.
- routing top_layer (tool): sign-off counts the 26 signal ports, which
  stand on the bond pads' TopMetal2; tried again on r35 (2026-12-25) and
  on r39, r41, r42, r44, r45, r46 and r48 (2026-12-26) with signoff 1.6d, same result (26
  ports at their pad centres). The top-layer check finds no
  signal wire above Metal5 (`make top-layer-check`).
- Release 1.1 (clock tree): not released. Four attempts are recorded:
  t19a (runs/t38_tree_trials.rst); r39 (taps; runs/r39_candidate.rst);
  r41 (macro chains and the calibrated clock wire estimate;
  runs/r41_candidate.rst); and the fourth, capture delays with setup-only
  repair at global route and sized repair buffers, built as r42 to r48
  (runs/r42_candidate.rst to runs/r48_candidate.rst). Every build whose
  power was read met the total power target, and all but r42 (22.009 mW)
  the clock network's. None met CLK's insertion delay (at most 2.5 ns) or skew (at
  most 0.7 ns): the leads pull against the 2.5 ns bound, since the macros'
  chains arrive 1.1 to 1.7 ns after the pad at sign-off, so the capture
  registers of band0 to band3, gray0 and gray1 must arrive 2.2 to 2.5 ns
  after it, more with a margin for routing, and the flow bounds them at
  2.95 ns on the tree stage. r46 came closest to a release: sign-off failed
  its record check alone, every lead and the power targets were met, and
  two figures bar it, the CLK registers' skew (1.405 ns, 0.016 ns worse
  than release 1.0's) and two clock buffers added by the repair (release
  1.0's repair made 12 clock edits; the target is none). Its latest
  registers hang on a branch of the register tree that zigzags across the
  band column, whose macros no vertical wire may cross, and the router
  takes some clock nets round the column's west side; the tree stage's
  estimate draws those wires straight. r48 (`591d1ea`) answered the clock
  edits, with none in its repair, and its late branch, the same one, came
  later still (port skew 1.2134 ns in shift, CLK skew 1.951 ns). The next
  step is that branch: a register tree whose nets in the band column stay
  within one channel or reach it clear of the column's west side. The RTL
  clock gate that the measurement
  could have called for was not needed: the sizing alone brought the clock
  network under its target.
- Thin margins, each met: hold at the fast corner +0.015 ns (gray2's
  collar capture registers, scan data pins); setup +0.0097 ns (LVALID's
  window at its pin); em-check's worst segments, 0.26 um Metal1 cell-pin
  pieces at 93.6% (workload) and 95.7% (BIST load, fast corner) of their
  limit.
- The Liberty models of the chip carry no on-chip variation
  (write_timing_model leaves the derates out): at the pins their slack is
  up to 0.348 ns above sign-off's at the slow corner. `make view-check`
  (after the release, and by hand on r35's views) shows that they repeat
  the flat chip's nominal slack within 21 ps; CSn's setup, bounded by a
  crossing's set_max_delay, is not compared (doc/integration.rst, Hand-off
  views).

## Limits as locked

The locked `cells = 62000` is twice the requirements' planned "about 31,000".
It only sets the size ceiling, which the design (35,944 logic cells on r35) is far under. The kit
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
`make route-rounds` for the repair rounds), runs `signoff run
signoff/jbd_chip.toml` on it, then the own checks (`scan-sim`,
`xprop-sim`, `em-check`, `top-layer-check`, `bist-load`, `check-floorplan`,
`check-flow`), the clock report (`clock-report`) and the hand-off views
(`views`, into build/views, ending with `view-check`, the comparison of
the Liberty models with the flat chip), failing if any of them fails. Other targets:
`make synth`, `make floorplan`, `make place`, `make cts`, `make grt`,
`make route`, `make tree-report` (the tree stage's clock report, macro
leads, video window and clock power by class, the last from a sign-off
power run's activity), `make eco-route` (one repair round on the routed database),
`make eco` (that, further rounds while a round's verdict is continue, then
fill, GDS and seal again), `make final`, `make sealed-gds`,
`make picture`, `make picture-routed`. Flow runs use 8 threads
(`NUM_CORES`) by default, and the BIST load's activity 6 (`BIST_LOAD_JOBS`,
on `BIST_LOAD_CPUS` when given); runs/runs.csv and the run records name the
counts of their stages.
