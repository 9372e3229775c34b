# JBD halftone decoder chip

**Current release: 1.0.1.** Each release is named by its commit; no tag
is kept on main.

| release | commit | build of record | verdict |
|---|---|---|---|
| 1.0 | `aa1cb31` | r35, `make signoff` of `0e27ae1` on a fresh clone (runs/r35_release.rst); r36, the same of `aa1cb31`, byte for byte equal (runs/r36_release_rebuild.rst) | `make signoff` SIGNOFF OPEN; `--release` SIGNOFF FAIL, on mutants and the routing 'tool:' row |
| 1.0.1 | `b24131e` | r51: r50's build (`make signoff` of `28eb1de`, runs/r50_candidate.rst) through the ECO stages of `2fcf86d` and `make signoff` again (runs/r51_eco_stages.rst) | `make signoff` SIGNOFF FAIL and `--record` SIGNOFF FAIL, each on a pending row under which nothing failed any more (port skew in shift, then the record), both rows since removed; `--release` SIGNOFF FAIL, 29 groups passed, on mutants and the routing 'tool:' row, as release 1.0 |
| 1.1 | deferred | candidates r39 to r48 (section Release 1.1, deferred) | not released |

Release 1.0.1 carries the stream repairs below in the RTL, the bench and
the reference model, the ports and registers note as the chip behaves, and
a clock report that holds each macro's BIST clock pin to its clock pin. Its
layout comes from the current flow, whose clock tree is the release 1.1
work (buffers sized for their loads, capture delays), with two ECO stages
after the post-route repair: port skew in shift mode and hold in each mode
(doc/plan.rst, Repair after the tree). On r51 sign-off passed every check that judges the chip, in every mode and corner, and every own check passed.

**Not signed off**: the verdict of `signoff run signoff/jbd_chip.toml
--release` is SIGNOFF FAIL on mutants and the routing 'tool:' row, which
the release bars let nothing keep open, as on release 1.0 (section What is
closed and what is open). Figures in this README are r51's unless a row
names another run.

Release 1.0.1's commit adds to `2fcf86d` only documents, records,
runs/signoff.csv, comments in two flow files and the removal of two pending
rows, none of which changes a stage of the flow. It rebuilds with `make signoff NUM_CORES=7 CPUS=0-6` on a fresh
clone (not run in full, see runs/r51_eco_stages.rst). Release 1.0 still builds from its
commit:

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

## Stream repairs

Release 1.0's RTL (frozen at `9351003`, with the MISO pad since) had the
faults below. Each is mended at its cause (`9fc508a`) and has a case in the
bench's `repairs` run that fails on release 1.0's RTL and passes now
(`db7b36a`, `efd5124`). The reference model had the faults of the second
to sixth rows, and follows the note now.

| fault | mend | case |
|---|---|---|
| a field's first coded byte was lost after a field that ended with a short look-ahead | the MQ decoder takes no byte in the cycle of its start | `decoder_lookahead` |
| coded data starting FF 80 to FF 8F, or a stuffed byte that wraps T.88's C register later in a field, decoded unlike ITU-T T.88 Annex E | the interval compares read a Chigh that is 0 where the 32-bit register wraps | `decoder_marker_start`, `decoder_marker_later` |
| an unknown height without an end of stripe ended the page at height 0 | H is the end of the last half-band that a region reached | `regions_unknown_height` |
| page information of width or height 0 started a page | skipped, with SKIPPED | `malformed_empty_pages` |
| an end of stripe or end of page outside a page, or an end of stripe under 4 bytes, set no SKIPPED | SKIPPED | `malformed_ends` |
| LATE was set for rows at or below H | LATE needs a row above H | `regions_below_height` |
| CLAMPED was set for a region with no column inside [0, W) | the grid issues no cell for it | `regions_beyond_width` |

The kit's Liberty times a macro's BIST reads from A_CLK (B_CLK) alone,
so `make clock-report` now fails when a macro's BIST clock pin is on
another net than its clock pin or more than 5 ps from it, in func and bist
mode at the slow and fast corners, and `make clock-pins-bad` shows it
failing on a copy with band0's BIST clock pin split by a buffer. On r51
each pair is on one net and at most 0.2 ps apart.

## Release 1.1 (clock tree), deferred

The release 1.1 work, a clock tree sized for its loads, waits until the
stream repairs are closed. Its tree is in the current flow and in release
1.0.1's layout, which meets the 1.1 power targets (clock network 20.65 mW,
total 46.17 mW) and, like every 1.1 candidate, misses CLK's insertion delay
and skew targets (section Release 1.1 targets). The tree was rebuilt for its
loads (doc/plan.rst, Clock tree). Release 1.0 spent 36.51 of its 61.85 mW in the clock network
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

| release 1.0 (r35) | release 1.1 candidate (r39) | release 1.1 candidate (r41) | release 1.1 candidate (r48) | release 1.0.1 (r51) |
|---|---|---|---|---|
| ![Clock tree of r35](doc/clock_tree_r35.png) | ![Clock tree of r39](doc/clock_tree_r39.png) | ![Clock tree of r41](doc/clock_tree_r41.png) | ![Clock tree of r48](doc/clock_tree_r48.png) | ![Clock tree of r51](doc/clock_tree_r51.png) |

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
(east) between its channels, the branch that sets its latest registers. r51's
tree is r48's flow without the registers moved across a macro.

`make signoff` now builds the BIST load's activity beside sign-off, on
`BIST_LOAD_CPUS` with `BIST_LOAD_JOBS` threads (6 by default), with
`make signoff NUM_CORES=8 CPUS=0-7 BIST_LOAD_CPUS=8-13` as the unassisted
command. On r39 that run took 2 h 36 min from a fresh clone, with the
activity ready before sign-off's verdict (2 h 21 min), on r41 2 h 25 min
(verdict after 2 h 6 min, two repair rounds), and on r42 2 h 31 min (two
repair rounds, with r43 beside it from its second hour); each exits
non-zero, since sign-off failed.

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

r51 (release 1.0.1) against the same targets: clock network 20.65 mW and
total 46.17 mW, met; CLK registers 1.936 to 3.476 ns, skew 1.540 ns, both
missed and the skew over release 1.0's; sign-off's clock skew 1.466 ns,
met; macro leads 0.710 to 1.204 ns, met at every macro; no clock edit in
the post-route repair, though the port skew stage took one capture delay
out (runs/r51_eco_stages.rst).

## What is closed and what is open

Closed:

- Specification (doc/plan.rst, doc/interface.rst), design review table
  (doc/design_review.rst, each cover naming its run or test), integration
  notes with the pin table generated from doc/pads.csv
  (doc/integration.rst, scripts/pad_table.py) and the pad list. The ports
  and registers note says what the chip does at a late height, at page
  information before an end of page, for lines printed before an unknown
  height is known, for LINE and LAST_SEGMENT after a reset, for HREADY after
  a reset with a slow HCLK, and at the points where it was silent.
- Reference model, generated test cases and 38 model tests; the RTL of every
  unit, all eleven macros and all 48 pads; the self-checking testbench with
  ten runs, 98% line coverage and a planted BIST fault that the bist run
  catches.
- The stream repairs (section Stream repairs), each with its bench case,
  on the RTL and on r51's final netlist.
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
  below, which the release bars let nothing keep open (on r51, 29 groups passed, record included).
- Mutants: 23 of 30 caught (limit 85%), each survivor's cause in
  `tb/pending`.
- routing top_layer (tool): sign-off counts the 26 signal ports, which
  stand on the bond pads' TopMetal2; tried again on r35 (2026-12-25), on
  r39 to r48 (2026-12-26) and on r51 (2026-12-27) with signoff 1.6d, same
  result (26 ports at their pad centres). The top-layer check finds no
  signal wire above Metal5 (`make top-layer-check`).
- A fresh-clone `make signoff` of release 1.0.1's commit, which would show
  that it rebuilds r51, has not run. r51 is r50's build carried on by the
  ECO stages, and r50's flow up to them is the release commit's.
- Release 1.1 (clock tree): deferred. Four attempts are recorded:
  t19a (runs/t38_tree_trials.rst); r39 (taps; runs/r39_candidate.rst);
  r41 (macro chains and the calibrated clock wire estimate;
  runs/r41_candidate.rst); and the fourth, capture delays with setup-only
  repair at global route and sized repair buffers, built as r42 to r48
  (runs/r42_candidate.rst to runs/r48_candidate.rst) and in r50 and r51.
  Every build whose power was read met the total power target, and all but
  r42 (22.009 mW) the clock network's. None met CLK's insertion delay (at
  most 2.5 ns) or skew (at most 0.7 ns): the leads pull against the 2.5 ns
  bound, since the macros' chains arrive 1.1 to 1.7 ns after the pad at
  sign-off, so the capture registers of band0 to band3, gray0 and gray1
  must arrive 2.2 to 2.5 ns after it, more with a margin for routing, and
  the flow bounds them at 2.95 ns on the tree stage. The latest registers
  hang on a branch of the register tree that zigzags across the band
  column, whose macros no vertical wire may cross, and the router takes
  some clock nets round the column's west side. The next step is that
  branch: a register tree whose nets in the band column stay within one
  channel or reach it clear of the column's west side.
- Thin margins, each met on r51: hold at the fast corner +0.014 ns; setup
  +0.052 ns at the slow corner.
- The Liberty models of the chip carry no on-chip variation
  (write_timing_model leaves the derates out). `make view-check` compares
  them with the flat chip's nominal slack; CSn's setup, bounded by a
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
`make route-rounds` for the repair rounds and then `make eco-port-skew`
and `make eco-hold`), runs `signoff run signoff/jbd_chip.toml` on it, then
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
