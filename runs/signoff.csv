name,figure,value
bfwc,bench_lanes,3
bfwc,bench_precoder_cycles,17091
bfwc,bench_steady_end_ns,118250
bfwc,bench_steady_start_ns,61286
bfwc,cell_area_um2,10854.6
bfwc,core_area_um2,28028.6
bfwc,die_area_um2,28955.6
bfwc,excepted_endpoints,3326
bfwc,exceptions,11
bfwc,hold_slack_ns,0.014685
bfwc,lane_cycles_per_precoder,51273
bfwc,max_delays_ns,11.111
bfwc,period_ns,1.111
bfwc,power_mw,93.984
bfwc,setup_slack_ns,0.054487
bfwc,synth_cells,62369
bfwc,timed_endpoints,47224
bfwc,wire_length_um,436385
bfwc_1g,bench_lanes,3
bfwc_1g,bench_precoder_cycles,17091
bfwc_1g,bench_steady_end_ns,106518
bfwc_1g,bench_steady_start_ns,55244
bfwc_1g,cell_area_um2,11006.1
bfwc_1g,core_area_um2,28028.6
bfwc_1g,die_area_um2,28955.6
bfwc_1g,excepted_endpoints,3322
bfwc_1g,exceptions,11
bfwc_1g,hold_slack_ns,0.018492
bfwc_1g,lane_cycles_per_precoder,51273
bfwc_1g,max_delays_ns,11
bfwc_1g,period_ns,1
bfwc_1g,power_mw,104.659
bfwc_1g,precoder_time_ns,17091
bfwc_1g,setup_slack_ns,0.056339
bfwc_1g,synth_cells,62574
bfwc_1g,timed_endpoints,47222
bfwc_1g,wire_length_um,447444
bfwc_a1,bench_lanes,3
bfwc_a1,bench_precoder_cycles,17091
bfwc_a1,bench_steady_end_ns,118250
bfwc_a1,bench_steady_start_ns,61286
bfwc_a1,cell_area_um2,10854.6
bfwc_a1,core_area_um2,28028.6
bfwc_a1,die_area_um2,28955.6
bfwc_a1,excepted_endpoints,3328
bfwc_a1,exceptions,11
bfwc_a1,floor_spare_gates,24
bfwc_a1,hold_slack_ns,0.014685
bfwc_a1,lane_cycles_per_precoder,51273
bfwc_a1,max_delays_ns,11.111
bfwc_a1,period_ns,1.111
bfwc_a1,pivot_stage_slack_ps,328.8
bfwc_a1,power_mw,93.9846
bfwc_a1,setup_slack_ns,0.054487
bfwc_a1,status_spare_gates,13
bfwc_a1,synth_cells,62308
bfwc_a1,timed_endpoints,47226
bfwc_a1,wire_length_um,437375
bfwc_compact,bench_lanes,3
bfwc_compact,bench_precoder_cycles,17091
bfwc_compact,bench_steady_end_ns,118250
bfwc_compact,bench_steady_start_ns,61286
bfwc_compact,cell_area_um2,10726.7
bfwc_compact,core_area_um2,22334.9
bfwc_compact,die_area_um2,23162.6
bfwc_compact,excepted_endpoints,3326
bfwc_compact,exceptions,11
bfwc_compact,hold_slack_ns,0.016576
bfwc_compact,lane_cycles_per_precoder,51273
bfwc_compact,max_delays_ns,11.111
bfwc_compact,period_ns,1.111
bfwc_compact,power_mw,93.9475
bfwc_compact,setup_slack_ns,0.059788
bfwc_compact,synth_cells,62369
bfwc_compact,timed_endpoints,47176
bfwc_compact,wire_length_um,431260
bfwc_lp,bench_lanes,3
bfwc_lp,bench_precoder_cycles,17091
bfwc_lp,bench_steady_end_ns,118250
bfwc_lp,bench_steady_start_ns,61286
bfwc_lp,cell_area_um2,10987
bfwc_lp,core_area_um2,28028.6
bfwc_lp,die_area_um2,28955.6
bfwc_lp,excepted_endpoints,3322
bfwc_lp,exceptions,11
bfwc_lp,hold_slack_ns,0.013237
bfwc_lp,lane_cycles_per_precoder,51273
bfwc_lp,logic_power_mw,13.5674
bfwc_lp,max_delays_ns,11.111
bfwc_lp,period_ns,1.111
bfwc_lp,power_mw,66.2081
bfwc_lp,setup_slack_ns,0.048585
bfwc_lp,synth_cells,56992
bfwc_lp,timed_endpoints,49412
bfwc_lp,wire_length_um,406138
bfwc_parity,bench_lanes,3
bfwc_parity,bench_parity_injected,97
bfwc_parity,bench_parity_missed,0
bfwc_parity,bench_precoder_cycles,17091
bfwc_parity,bench_steady_end_ns,118250
bfwc_parity,bench_steady_start_ns,61286
bfwc_parity,cell_area_um2,11193.7
bfwc_parity,core_area_um2,28028.6
bfwc_parity,die_area_um2,28955.6
bfwc_parity,excepted_endpoints,3572
bfwc_parity,exceptions,11
bfwc_parity,hold_slack_ns,0.01014
bfwc_parity,lane_cycles_per_precoder,51273
bfwc_parity,max_delays_ns,11.111
bfwc_parity,period_ns,1.111
bfwc_parity,power_mw,94.2582
bfwc_parity,setup_slack_ns,0.052005
bfwc_parity,synth_cells,64928
bfwc_parity,timed_endpoints,47768
bfwc_parity,wire_length_um,487265
