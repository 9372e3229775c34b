name,figure,value
jbd_chip,bench_bist_cycles,5149
jbd_chip,bench_cell_cycles,19.08
jbd_chip,bench_decision_cycles,2
jbd_chip,bench_decode_setup_cycles,265
jbd_chip,bench_hsync_cycles,8
jbd_chip,bench_lanes,2
jbd_chip,cell_area_um2,787459
jbd_chip,cell_cycles_at_four_lanes,9.54
jbd_chip,core_area_um2,4.35373e+06
jbd_chip,die_area_um2,7.90914e+06
jbd_chip,excepted_endpoints,986
jbd_chip,exceptions,25
jbd_chip,hold_slack_ns,0.014082
jbd_chip,max_delays_ns,8.68
jbd_chip,multicycles,0
jbd_chip,period_ns,8.68
jbd_chip,power_mw,46.1658
jbd_chip,setup_slack_ns,0.052316
jbd_chip,synth_cells,47031
jbd_chip,timed_endpoints,58709
jbd_chip,wire_length_um,4.15585e+06
