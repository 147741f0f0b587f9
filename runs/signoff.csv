name,figure,value
bms_lane,bench_cycles,58958
bms_lane,bench_hypotheses,12
bms_lane,bench_sweep_cycles,22016
bms_lane,bench_sweep_latency_cycles,22044
bms_lane,bench_sweep_passes,86
bms_lane,cell_area_um2,4430.83
bms_lane,core_area_um2,7166.36
bms_lane,die_area_um2,7513.48
bms_lane,excepted_endpoints,0
bms_lane,exceptions,4
bms_lane,hold_slack_ns,0.009342
bms_lane,period_ns,0.8138
bms_lane,power_mw,6.69716
bms_lane,setup_slack_ns,0.028197
bms_lane,synth_cells,28114
bms_lane,timed_endpoints,16318
bms_lane,wire_length_um,115722
