name,figure,value
bms_lane,bench_cycles,58958
bms_lane,bench_hypotheses,12
bms_lane,bench_sweep_cycles,22016
bms_lane,bench_sweep_latency_cycles,22044
bms_lane,bench_sweep_passes,86
bms_lane,cell_area_um2,4438.46
bms_lane,core_area_um2,7166.36
bms_lane,die_area_um2,7513.48
bms_lane,excepted_endpoints,0
bms_lane,exceptions,4
bms_lane,hold_slack_ns,0.009102
bms_lane,period_ns,0.8138
bms_lane,power_mw,6.609
bms_lane,setup_slack_ns,0.026446
bms_lane,synth_cells,28253
bms_lane,timed_endpoints,16318
bms_lane,wire_length_um,116523
bms_lane_h16,bench_cycles,53338
bms_lane_h16,bench_hypotheses,16
bms_lane_h16,bench_sweep_cycles,16384
bms_lane_h16,bench_sweep_latency_cycles,16424
bms_lane_h16,bench_sweep_passes,64
bms_lane_h16,cell_area_um2,5611.33
bms_lane_h16,core_area_um2,9166.74
bms_lane_h16,die_area_um2,9558.65
bms_lane_h16,excepted_endpoints,0
bms_lane_h16,exceptions,4
bms_lane_h16,hold_slack_ns,0.011489
bms_lane_h16,period_ns,0.8138
bms_lane_h16,power_mw,7.05113
bms_lane_h16,setup_slack_ns,0.030263
bms_lane_h16,synth_cells,35700
bms_lane_h16,timed_endpoints,20326
bms_lane_h16,wire_length_um,150829
bms_top,bench_cycles,58958
bms_top,bench_hypotheses,12
bms_top,bench_sweep_cycles,22016
bms_top,bench_sweep_latency_cycles,22044
bms_top,bench_sweep_passes,86
bms_top,cell_area_um2,6683.62
bms_top,core_area_um2,56765.2
bms_top,die_area_um2,132751
bms_top,excepted_endpoints,12
bms_top,exceptions,7
bms_top,hold_slack_ns,0.010306
bms_top,max_delays_ns,0.8138
bms_top,period_ns,0.8138
bms_top,power_mw,199.087
bms_top,setup_slack_ns,0.022803
bms_top,sweep_cycles_per_pass,256
bms_top,sweep_hypotheses,1032
bms_top,sweep_spare_hypotheses,1020
bms_top,synth_cells,31085
bms_top,timed_endpoints,45847
bms_top,wire_length_um,637226
bms_top_eco,bench_cycles,58958
bms_top_eco,bench_hypotheses,12
bms_top_eco,bench_sweep_cycles,22016
bms_top_eco,bench_sweep_latency_cycles,22044
bms_top_eco,bench_sweep_passes,86
bms_top_eco,cell_area_um2,6655.03
bms_top_eco,core_area_um2,56765.2
bms_top_eco,die_area_um2,132751
bms_top_eco,excepted_endpoints,16
bms_top_eco,exceptions,7
bms_top_eco,hold_slack_ns,0.003619
bms_top_eco,max_delays_ns,0.8138
bms_top_eco,period_ns,0.8138
bms_top_eco,power_mw,198.426
bms_top_eco,setup_slack_ns,0.013043
bms_top_eco,sweep_cycles_per_pass,256
bms_top_eco,sweep_hypotheses,1032
bms_top_eco,sweep_spare_hypotheses,1020
bms_top_eco,synth_cells,31028
bms_top_eco,timed_endpoints,45849
bms_top_eco,wire_length_um,645486
bms_top_h16,bench_cycles,53338
bms_top_h16,bench_hypotheses,16
bms_top_h16,bench_sweep_cycles,16384
bms_top_h16,bench_sweep_latency_cycles,16424
bms_top_h16,bench_sweep_passes,64
bms_top_h16,cell_area_um2,6748.67
bms_top_h16,core_area_um2,60830.1
bms_top_h16,die_area_um2,152345
bms_top_h16,excepted_endpoints,12
bms_top_h16,exceptions,7
bms_top_h16,hold_slack_ns,0.008522
bms_top_h16,max_delays_ns,0.8138
bms_top_h16,period_ns,0.8138
bms_top_h16,power_mw,202.374
bms_top_h16,setup_slack_ns,0.010027
bms_top_h16,sweep_cycles_per_pass,256
bms_top_h16,sweep_hypotheses,1024
bms_top_h16,synth_cells,31200
bms_top_h16,timed_endpoints,45847
bms_top_h16,wire_length_um,656031
