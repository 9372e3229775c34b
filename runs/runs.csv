run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
r01_first_synthesis,2026-12-23,92e5d55 + working tree (LANES 4),floorplan,-,-,-,-,-,611147,46701
r02_first_placement,2026-12-23,ba9913c + working tree (LANES 2),3_place,-9.62,-3932.04,-0.45,-,-,639254,-
r03_flow_constraints,2026-12-23,ba9913c + working tree (LANES 2),3_6_place_repair_timing,-33.32,-9483.6,-0.92,-,-,-,-
r04_placement_timing,2026-12-23,ba9913c + working tree (LANES 2),3_6_place_repair_timing,-1.32,-12.62,0.03,-,-,650878,42300
synth-lanes,2026-12-23,ba9913c (LANES 2) and 92e5d55 (LANES 4),synthesis,-,-,-,-,-,596020,34690
place-lanes2,2026-12-23,ba9913c,3_place,-9.62,-3932.04,-0.45,-,-,639268,-
r06_placement_after_rtl_fixes,2026-12-23,0fe2cb5,3_6_place_repair_timing,-1.48,-2.14,0.02,-,-,668192,-
r07_registered_owner,2026-12-23,9351003,3_6_place_repair_timing,-0.05,-0.06,0.02,-,-,668481,-
r08_clock_tree_first,2026-12-23,9351003,4_1_cts,-0.36,-0.98,0.05,-,-,-,-
r08_clock_tree_rebuild,2026-12-23,c7c23b9,4_1_cts,-0.10,-0.37,0.05,-,-,-,-
r09_grt_adjusted,2026-12-23,c7c23b9,5_1_grt (3 iterations),-0.10,-0.37,0.05,31342,-,-,-
r09_grt_flat,2026-12-23,c7c23b9 + flat 0.3,5_1_grt (3 iterations),-0.10,-0.37,0.05,25693,-,-,-
r09_grt_gaps_blocked,2026-12-23,529b233,5_1_grt (3 iterations),-0.12,-1.44,0.03,20537,-,-,-
r09_grt_corridors,2026-12-23,working tree (60 um corridors; dropped),5_1_grt (3 iterations),-1.01,-184.75,0.02,16976,-,-,-
r10_grt_main_placed,2026-12-24,529b233,3_place + 5_1_grt trial (3 iterations),-,-,-,15197,-,-,-
r10_grt_turned_placed,2026-12-24,turned floorplan trial,3_place + 5_1_grt trial (3 iterations),-,-,-,35199,-,-,-
r11_grt_30_iterations,2026-12-24,529b233,5_1_grt trial (30 iterations; stopped after 65 min),-0.12,-1.44,0.03,-,-,-,-
r12_grt_channel_ports,2026-12-24,222f237 (working tree),5_1_grt trial (3 iterations),-0.18,-0.39,0.22,24842,-,-,-
r12_grt_metal5_open,2026-12-24,222f237 (working tree),5_1_grt trial (3 iterations),-0.18,-0.39,0.22,4649,-,-,-
r13_tree_zones,2026-12-24,222f237,4_cts + 5_1_grt (30 iterations; stopped by the router's overflow),-0.20,-1.55,0.05,3354,-,-,-
r13_zone_scan_chains,2026-12-24,e5063b5,5_1_grt (no overflow after 18 iterations),-1.20,-13.02,-0.25,0,-,814639,-
r13_route_metal4_open,2026-12-24,e5063b5,5_2_route (stopped at iteration 17),-,-,-,0,146,-,-
r13_route_metal4_closed,2026-12-24,c914615,5_2_route (20 iterations; antenna rounds unfinished),-,-,-,0,48,-,-
r14a_metal4_closed,2026-12-24,c7963a2 (global_route.tcl without the Metal5 rows),6_final + signoff,-1.29,-96.82,-0.008,0,79,-,-
r14b_metal5_edge_rows,2026-12-24,c7963a2,5_2_route + eco_route + 6_final (sign-off not finished),-,-,-,0,32,-,-
r15_via_resistance,2026-12-24,bbfe845 working tree (layer_rc.tcl with via resistances only),5_2_route; eco_route stopped in its marker rounds (WNS from the repair's extraction before repair),-1.664,-,-,0,34,2421496,-
r16_corner_capacitance,2026-12-24,bbfe845 working tree (global_route.tcl with the straddling row only),5_2_route; eco_route stopped in its detailed route (WNS after the repair's estimate),-0.487,-7.4,-,0,4,2437723,-
r17_edge_rows_inside,2026-12-24,bbfe845 to 5_2_route; 9673e44 eco_route; 17fffe5 sign-off,6_final + sealed GDS + signoff (FAIL),-0.975,-66.56,-0.046,0,0,2447696,-
r19_tree_zones,2026-12-24,95308fa working tree (same files),4_cts repair (last line); 5_1_grt end; 5_2_route before the post-route repair; repair stopped in its detailed route (450 markers after 11 iterations),-0.330,-,-,0,-,2418720,50311
base_95308fa_clean_checkout,2026-12-24,95308fa (fresh clone; make signoff),4_cts; 5_1_grt; 5_2_route before the post-route repair; repair's detailed route at 175 markers after 15 iterations when the round ended,-0.799,-,-,0,-,2426640,50796
r20_slow_drivers_after_grt,2026-12-25,99467ba (r19's 5_1_grt with flow/post_global_route.tcl of 99467ba run on it),5_2_route main route and antenna round 0 markers; post-route repair before its repairs (205 slow drivers; 4213 nets changed); repair's detailed route running when the round ended,-0.410,-,-,0,0,-,-
r21t_repair_in_place,2026-12-25,043fd7a then a94fbc0 (make eco-route on a copy of r17's routed database),post-route repair alone: 626 nets changed; its detailed route 0 markers in 6 min 41 s; antenna round stopped on DRT-0352 (fixed in a94fbc0); after three antenna rounds -4.046 (a detoured two-pin net),-4.046,-,-,-,-,-,-
base_043fd7a_clean_checkout,2026-12-25,043fd7a (fresh clone; empty build; make signoff at 8 threads),6_final + sealed GDS + signoff (FAIL) + own checks (all pass),-0.670,-34.26,-0.170,0,1,2450060,51218
r22_eco_round,2026-12-25,a94fbc0 (make eco-route and make final sealed-gds on the clean checkout's routed database; 7 threads),post-route repair again: 140 nets changed; 6_final + sealed GDS; no sign-off,0.021,-,-,-,0,-,-
r23_clock_gate_buffers,2026-12-25,5a42852 (make eco-route and make final sealed-gds on r22; 7 threads),9 clock gate buffers; 169 nets changed; 6_final + sealed GDS + signoff (FAIL: stale pending rows; port skew 1.443),0.061,-,0.046,0,1,2452896,51325
r24_clock_mux_buffers,2026-12-25,e420ba9 (make eco on r23; 7 threads); sign-off with ea1c926,2 clock multiplexer buffers; 12 nets changed; 6_final + sealed GDS + signoff (setup and hold met; record stale) + own checks (all pass),0.003,0,0.048,0,1,2453009,51328
r25_edge_rows,2026-12-25,59b769b (make eco on r24; 4 threads),row blockage against band1 and gray1: 299 cells moved; 492 nets changed; detailed route 0 markers; two antenna rounds to 0; stopped before its last extraction (script edited during the run); no database,-,-,-,-,0,-,-
c1_clock_cells_before_tree,2026-12-25,c51ad43 working tree (CTS alone on the placement of 043fd7a; 4 threads),4_1_cts: 20 clock gate and multiplexer buffers before the tree; CLK insertion 1.50 to 4.42 ns against 1.47 to 4.70 ns; setup skew 2.21 against 2.43 ns (placement parasitics),-,-,-,-,-,-,-
r26e_rounds_in_one_session,2026-12-25,236b860 (eco_route.tcl on a copy of r24's routed database; 4 threads),round 1: 492 nets; round 2 in the same session stopped in repair_design (RSZ-0074 on a net the antenna repair had changed),0.101,-,-,0,-,-,-
c3_macro_clusters,2026-12-25,c51ad43 working tree (CTS alone on r26's placement with macro clusters of 100 um; 2 threads),4_1_cts: 91 clock pins over 0.18 ns against 81; dropped,-,-,-,-,-,-,-
r26_candidate,2026-12-25,c51ad43 (fresh clone; empty build; 8 threads) with eco_route.tcl of 236b860; rounds 2 and 3 and make signoff at 8ad9117,6_final + sealed GDS + signoff (FAIL: drc NW.b1 and TM1.b; setup; clock slew; SRAM input slew; record) + own checks,-0.067,-0.067,0.041,0,4,828399,49996
r28_aborted,2026-12-25,65f5766 (make eco on a copy of r26; 4 threads),stopped: the copy's SRAM views were written again and the flow started over from synthesis; no result,-,-,-,-,-,-,-
f1_row_blockages,2026-12-25,040259b (floorplan and placement on r26's synthesis; 2 threads),3_place: 4 row blockages; grid the same as 043fd7a's (86777 boxes); 267 cells in the blocked spans after global placement and 0 after detailed placement; floorplan check pass and its bad case fail,-,-,-,-,-,-,-
r30_bist_load,2026-12-25,the bist-load scripts committed with this row after b7de6ca (make bist-load on r24's database and sign-off output; 2 threads),grid at the BIST load: power 133.2/169.0/216.3 mW and VDD drop 35.75/40.21/46.93 mV at slow/typical/fast (3% is 36 mV; fails at typical and fast); em-check FAIL on pad-ring segments (a fault of em_check.py's width rule); no database,-,-,-,-,-,-,-
r29_repair_trial,2026-12-25,"65f5766, d5160e8 and c3ebf7c (one repair round each on a copy of r26's routed database; 8 threads); sign-off at 9be88fd",3 rounds: -0.059 to -0.004; +0.009 to -0.059 (no gain); -0.059 to +0.112 (clean); 6_final + sealed GDS + signoff (FAIL: TM1.b 3 and stale pending rows; setup; hold; clock slew; input slew; NW.b1; LVS; record met),0.090,0,0.025,0,3,-,-
r27_clean_checkout_8ad9117,2026-12-25,8ad9117 (fresh clone; empty build; make signoff at 7 threads),6_final + sealed GDS + signoff (FAIL as r26: drc NW.b1 and TM1.b; setup; clock slew; SRAM input slew; record); own checks not ended at 12:08 UTC,-0.067,-0.067,met,0,4,828399,-
r31_pad_straps,2026-12-25,8ccaf73 (flow/pad_straps.tcl applied to r24's final database; bist_load.py grid at 3 corners; 2 threads each),bist-load grid step at 3 corners: VDD drop 19.96 / 22.49 / 25.91 mV (r30: 35.75 / 40.21 / 46.93); pass,-,-,-,-,-,-,-
r32_clean_checkout_e365147,2026-12-25,"e365147 (fresh clone; empty build; make signoff at 8 threads); fill stage on at 8ccaf73",6_final + sealed GDS + signoff (FAIL: drc TV2.a 22 / TV2.b 24 / TM1.b 3 at the pad-strap jumpers; clocks port skew 1.738 ns in shift; electrical 2 capacitance pins; record excepted_endpoints),0.0097,0,0.047,0,49,833044,50211
r33_eco,2026-12-25,"960215d (make eco and make signoff on r32's build folder; 8 threads)",6_final + sealed GDS + signoff (FAIL on record only: excepted_endpoints 852 against 824; open mutants and routing); with --record: SIGNOFF OPEN,0.0097,0,0.047,0,0,833831,50257
t34_route_trial,2026-12-25,"882f9a7 (route stage and repair rounds on a copy of r32's global route; 8 threads)",5_2_route after 3 rounds (clean; no fill or sign-off),0.086,-,-,0,-,-,-
r35_release,2026-12-25,"0e27ae1 (fresh clone; empty build; make signoff at 8 threads, CPUs 0 to 7; exit 0)",6_final + sealed GDS + signoff (SIGNOFF OPEN: 29 passed; open mutants and routing) + own checks + bist-load + views; --release: SIGNOFF FAIL (failed mutants and routing),0.0097,0,0.015,0,0,832394,50172
r36_release_rebuild,2026-12-25,"aa1cb31 (release commit; fresh clone; empty build; make signoff at 8 threads, CPUs 0 to 7; exit 0)",6_final + sealed GDS + signoff (SIGNOFF OPEN: 29 passed; open mutants and routing; 6_final.odb equal to r35) + own checks + bist-load + views; --release: SIGNOFF FAIL (failed mutants and routing),0.0097,0,0.015,0,0,832394,50172
r37_clock_baseline,2026-12-26,"aa1cb31 (release 1.0; r35's databases read again: clock power by class, tree stage against sign-off, macro leads)",measurement on r35 (no build),-,-,-,-,-,-,-
t38_tree_trials,2026-12-26,"315943f (t19a: fresh clone; make signoff at 8 threads, CPUs 0 to 7; BIST load stopped by hand); tree-stage trials e2 to e28 on r35's placement at 4 threads",6_final + sealed GDS + signoff (SIGNOFF FAIL: 28 passed; failed record as expected; open mutants and routing),0.129,0,0.025,0,0,786434,49310
r39_candidate,2026-12-26,"2eeb587 (fresh clone; empty build; make signoff at 8 threads, CPUs 0 to 7, BIST load activity on CPUs 8 to 13)",6_final + sealed GDS + signoff (SIGNOFF FAIL: 27 passed; failed slack (hold at band2 write data) and record; open mutants and routing) + own checks + bist-load + clock report + views (exit 2; 2 h 36 min),0.114,0,-0.213,0,0,777160,48662
t40_tree_trials,2026-12-26,"bc3f0f4 and the working trees around it (tree-stage trials e32 to e52 on r35's placement at 4 threads, most through global route)",4_cts and 5_1_grt (trials; figures of e51: the settings after bc3f0f4),0.108,0,-,0,-,-,-
r41_candidate,2026-12-26,"bc3f0f4 (fresh clone; empty build; make signoff at 8 threads, CPUs 0 to 7, BIST load activity on CPUs 8 to 13)",6_final + sealed GDS + signoff (SIGNOFF FAIL: 26 passed; failed slack (setup at band0 write data) electrical (slew at gray0 and gray1 A_BM[61]) and record; open mutants and routing) + own checks + bist-load + clock report + views (exit 2; 2 h 25 min),-1.052,-2.556,0.041,0,0,776315,48632
t42_capture_trials,2026-12-26,"6531743 and 348bab8 (tree-stage trials e53 and e54 on r35's placement at 4 threads, through global route; r42's tree stage)",4_cts and 5_1_grt (trials; figures of e53: the settings of 348bab8),-0.401,-,-,0,-,-,-
r42_candidate,2026-12-26,"6531743 (fresh clone; empty build; make signoff at 8 threads, CPUs 0 to 7, BIST load activity on CPUs 8 to 13)",6_final + sealed GDS + signoff (SIGNOFF FAIL: 28 passed; failed record; open mutants and routing) + own checks + bist-load + clock report + views (exit 2; 2 h 31 min; leads of band2 and band3 short; clock network 22.009 mW),0.095,0,0.021,0,0,782344,49031
r43_candidate,2026-12-26,"348bab8 (fresh clone; empty build; make signoff at 8 threads, CPUs 7 to 14)",6_final + signoff stopped after its slack group failed (hold -0.071 ns at lanes[1] write address scan inputs; no verdict),0.121,-,-0.071,0,-,-,-
r44_candidate,2026-12-26,"c7c1553 (fresh clone; empty build; make signoff at 8 threads, CPUs 0 to 7, BIST load activity on CPUs 8 to 13)",6_final + sealed GDS + signoff (SIGNOFF FAIL: 27 passed; failed clocks (port skew 1.649 ns in shift at band3's collar capture registers) and record; open mutants and routing) + own checks + bist-load + views (exit 2; 2 h 20 min); every lead met; CLK registers up to 4.171 ns,0.110,0,0.025,0,0,785541,49530
r45_candidate,2026-12-26,"9c7c082 (the flow of 5ef05f3; fresh clone; empty build; make signoff at 8 threads, CPUs 0 to 7)",6_final + signoff stopped during DRC after its clocks group failed (port skew 1.334 ns in shift at band2's collar capture registers behind a 2703 um global-route detour; slack group passed; no verdict or report); repair round 1 added 5 clock buffers on the three lane leaf nets; round 2 +0.102 ns on the repair's own extraction,-,-,-,0,-,-,-
t46_far_sink_trials,2026-12-26,"bf1f9ae and d33240b (tree-stage trials e58 and e59 on r35's placement at 4 threads; e58 through global route)",4_cts (e58 and e59) and 5_1_grt (e58; no overflow),-,-,-,0,-,-,-
r46_candidate,2026-12-26,"bf1f9ae (fresh clone; empty build; make signoff at 8 threads, CPUs 8 to 14, BIST load activity on CPUs 0 to 5)",6_final + sealed GDS + signoff (SIGNOFF FAIL: 28 passed; failed record; open mutants and routing) + own checks + bist-load + clock report + views (exit 2; 2 h 41 min); every lead met; CLK register skew 1.405 ns (1.0: 1.389); 2 clock buffers in repair round 1,0.126,0,0.019,0,0,781076,49258
r47_candidate,2026-12-26,"d33240b (fresh clone; empty build; make signoff at 8 threads, CPUs 0 to 7)",5_1_grt stopped: GRT-0116 at the incremental route after repair_design (overflow of 1 in five gcells at the west end of the channel between band2 and band3); no sign-off,-,-,-,1,-,-,-
r48_candidate,2026-12-26,"591d1ea (fresh clone; empty build; make signoff at 8 threads, CPUs 0 to 7)",6_final + sealed GDS + signoff (SIGNOFF FAIL: 27 passed; failed clocks (port skew 1.2134 ns in shift at band2's port capture registers) and record; open mutants and routing) + own checks + bist-load (all passed); stopped at the session's end during the clock report (views not run); no clock edit in the repair's two rounds; every lead met; CLK registers 1.984 to 3.934 ns,0.120,0,0.008,0,0,796632,50151
r49_candidate,2026-12-27,"28eb1de (fresh clone; empty build; make signoff at 7 threads, CPUs 0 to 6)",5_2_route stopped in its first repair round (1 h 22 min of detailed routing with 3 to 6 markers left) to free its CPUs for r51; no sign-off,-,-,-,0,-,-,-
r50_candidate,2026-12-27,"28eb1de with CLOCK_REHOME=0 (fresh clone; empty build; make signoff at 7 threads, CPUs 7 to 13)",6_final + sealed GDS + signoff ended at 10:53 during DRC (failed slack: hold in shift at the fast corner by 6 fs; failed clocks: port skew 1.2283 ns in shift; DRC LVS and gate-level simulation not reported),0.050,0,-0.000006,0,-,787108,49661
r51_eco_stages,2026-12-27,"2fcf86d on r50's build (make eco-port-skew then make signoff at 7 threads, CPUs 0 to 6)","6_final + sealed GDS + signoff (SIGNOFF FAIL: 27 passed; failed clocks on the stale port skew pending row alone; open mutants, routing and record) + own checks, bist-load, clock report and views (all passed); --record (failed on the stale record row alone) and --release (SIGNOFF FAIL: 29 passed; failed mutants and routing); 1 capture delay taken out and 22 hold delay cells; release 1.0.1",0.052,0,0.014,0,0,787459,49682
r52_release_rebuild,2026-12-27,"b24131e (fresh clone; empty build; make signoff at 7 threads, CPUs 0 to 6, BIST load on 8 to 13; unassisted, 1 h 48 min)","6_final + sealed GDS + signoff (SIGNOFF OPEN: 29 passed, record included; open mutants and routing) + own checks, bist-load, clock report and views (all passed); placement equals r50, tree stage's capture nets list their pins in another order, so global route and the rest differ from r50 and r51; 1 clock buffer in the repair round, no capture delay taken out, 7 hold delay cells; port skew 0.815 ns, clock skew 1.149 ns; CLK registers 1.938 to 3.144 ns, skew 1.206 ns",0.097,0,0.028,0,0,786263,49586
d1_repeat,2026-12-27,"fbabc22 (two fresh clones; make grt at 3 threads, CPUs 8 to 10 and 11 to 13)",5_1_grt: databases byte-equal through 4_1_cts; global route DEF guides SDC and log equal (5093114 um); 16 bytes of an internal index differ in the global-route database,-,-,-,0,-,-,-
r53_repeat,2026-12-27,"fbabc22 (fresh clone; empty build; make signoff at 7 threads, CPUs 7 to 13)","6_final + sealed GDS + signoff (SIGNOFF FAIL: 28 passed, record included; failed drc, one M2.b marker inside net6863 at 1177.44 1323.67 that the router did not report; open mutants and routing); two repair rounds (round 1 setup -0.143 ns and 34 router markers, round 2 clean), 1 clock buffer, no capture delay taken out, no hold delay cell; port skew 1.001 ns, clock skew 1.328 ns; own checks, bist-load, clock report and views passed; make signoff exit 2",0.164,0,0.022,0,1,788945,49706
r54_repeat,2026-12-27,"fbabc22 (fresh clone; empty build; make final at 7 threads, CPUs 0 to 6)","5_2_route stopped at 16:38 in its first repair round to free its CPUs for r55; equal to r53 through 4_1_cts (SHA-1), in the global route log and in 44 lines of router iterations",-,-,-,0,-,-,-
r55_repeat,2026-12-27,"fbabc22 (fresh clone; empty build; make signoff at 8 threads, CPUs 0 to 6 and 14)","5_2_route stopped at 18:10 in its first repair round to free its CPUs for CI; equal to r53 in global route, the repair's first reading, 58 lines of router iterations and 46 lines of repair edits",-,-,-,0,-,-,-
r56_drc_marker,2026-12-28,"d2b2dca (fresh clone; empty build; make signoff at 7 threads, CPUs 0 to 6, BIST load on 8 to 13)","6_final + sealed GDS + signoff (SIGNOFF FAIL: 28 passed; failed drc, the same M2.b marker as r53 at 1177.44 1323.67; open mutants and routing); repair rounds, port skew and hold stages as r53; make signoff exit 2",-,-,-,0,1,-,-
e1_drc_marker_stage,2026-12-28,"10a827d flow/eco_drc.tcl on a copy of r56's routed database (7 threads, CPUs 7 to 13)","5_2_route: net6863 at the r53 marker routed again, 0 router markers, 0 antenna violations; Metal2 jogs at the marker gone; not filled, streamed or signed off; bad marker (2600 2600) stops the stage with status 2",-,-,-,-,-,-,-
e2_drc_marker_signoff,2026-12-28,"4ad34f8 on a copy of r56's build (make final sealed-gds at 7 threads, CPUs 7 to 13; make signoff at 4 threads, CPUs 7 to 10, BIST load on 11 to 14)","5_2_route: eco-drc routed net6863 again (0 router markers, 0 antenna violations); 6_final + sealed GDS + signoff (SIGNOFF OPEN: 29 passed; drc 0 markers; open mutants and routing); own checks, bist-load, clock report and views passed",0.164,0,0.022,0,0,788945,49706
r57_drc_marker_signoff,2026-12-28,"4ad34f8 (fresh clone; empty build; make signoff at 7 threads, CPUs 0 to 6, BIST load on 8 to 13)","6_final + sealed GDS + signoff (SIGNOFF OPEN: 29 passed; drc 0 markers; open mutants and routing); two repair rounds, no hold delay cell; eco-drc routed net6863 again; 5_2_route.odb and 6_final.odb equal to e2's; own checks, bist-load, clock report and views passed",0.164,0,0.022,0,0,788945,49706
