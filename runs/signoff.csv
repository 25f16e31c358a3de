name,figure,value
nts,bench_cycles_per_texel,5
nts,bench_latency_cycles,57
nts,bench_mac_columns,16
nts,cell_area_um2,3018.54
nts,core_area_um2,73455.2
nts,die_area_um2,138998
nts,excepted_endpoints,0
nts,exceptions,2
nts,hold_slack_ns,0.007048
nts,latency_beyond_mlp_cycles,17
nts,period_ns,1
nts,power_mw,293.402
nts,setup_slack_ns,0.014215
nts,synth_cells,9369
nts,texel_interval_times_columns,80
nts,timed_endpoints,12826
nts,wire_length_um,364084
nts_1100,bench_cycles_per_texel,5
nts_1100,bench_latency_cycles,57
nts_1100,bench_mac_columns,16
nts_1100,cell_area_um2,3008.86
nts_1100,core_area_um2,73455.2
nts_1100,die_area_um2,138998
nts_1100,excepted_endpoints,0
nts_1100,exceptions,2
nts_1100,hold_slack_ns,0.001424
nts_1100,latency_beyond_mlp_cycles,17
nts_1100,period_ns,0.909
nts_1100,power_mw,321.63
nts_1100,setup_slack_ns,0.014227
nts_1100,synth_cells,9312
nts_1100,texel_interval_times_columns,80
nts_1100,timed_endpoints,12826
nts_1100,wire_length_um,371891
nts_1100_eco3,bench_cycles_per_texel,5
nts_1100_eco3,bench_latency_cycles,57
nts_1100_eco3,bench_mac_columns,16
nts_1100_eco3,cell_area_um2,3008.86
nts_1100_eco3,core_area_um2,73455.2
nts_1100_eco3,die_area_um2,138998
nts_1100_eco3,eco_cells_disturbed,0
nts_1100_eco3,excepted_endpoints,0
nts_1100_eco3,exceptions,2
nts_1100_eco3,hold_slack_ns,0.001108
nts_1100_eco3,latency_beyond_mlp_cycles,17
nts_1100_eco3,period_ns,0.909
nts_1100_eco3,power_mw,321.636
nts_1100_eco3,setup_slack_ns,0.010775
nts_1100_eco3,synth_cells,9667
nts_1100_eco3,texel_interval_times_columns,80
nts_1100_eco3,timed_endpoints,12842
nts_1100_eco3,wire_length_um,374125
nts_b,bench_cycles_per_texel,5
nts_b,bench_latency_cycles,57
nts_b,bench_mac_columns,16
nts_b,cell_area_um2,3078.35
nts_b,core_area_um2,73455.2
nts_b,die_area_um2,138998
nts_b,excepted_endpoints,0
nts_b,exceptions,2
nts_b,hold_slack_ns,0.010455
nts_b,latency_beyond_mlp_cycles,17
nts_b,period_ns,1
nts_b,power_mw,212.412
nts_b,setup_slack_ns,0.020548
nts_b,synth_cells,9524
nts_b,texel_interval_times_columns,80
nts_b,timed_endpoints,12842
nts_b,wire_length_um,362410
nts_eco,bench_cycles_per_texel,5
nts_eco,bench_latency_cycles,57
nts_eco,bench_mac_columns,16
nts_eco,cell_area_um2,3018.54
nts_eco,core_area_um2,73455.2
nts_eco,die_area_um2,138998
nts_eco,eco_cells_disturbed,0
nts_eco,excepted_endpoints,0
nts_eco,exceptions,2
nts_eco,hold_slack_ns,0.007048
nts_eco,latency_beyond_mlp_cycles,17
nts_eco,period_ns,1
nts_eco,power_mw,293.395
nts_eco,setup_slack_ns,0.014193
nts_eco,synth_cells,9369
nts_eco,texel_interval_times_columns,80
nts_eco,timed_endpoints,12826
nts_eco,wire_length_um,359606
nts_eco2,bench_cycles_per_texel,5
nts_eco2,bench_latency_cycles,57
nts_eco2,bench_mac_columns,16
nts_eco2,cell_area_um2,3018.54
nts_eco2,core_area_um2,73455.2
nts_eco2,die_area_um2,138998
nts_eco2,eco_cells_disturbed,0
nts_eco2,excepted_endpoints,0
nts_eco2,exceptions,2
nts_eco2,hold_slack_ns,0.007048
nts_eco2,latency_beyond_mlp_cycles,17
nts_eco2,period_ns,1
nts_eco2,power_mw,293.395
nts_eco2,setup_slack_ns,0.013898
nts_eco2,synth_cells,9359
nts_eco2,texel_interval_times_columns,80
nts_eco2,timed_endpoints,12826
nts_eco2,wire_length_um,359874
nts_eco3,bench_cycles_per_texel,5
nts_eco3,bench_latency_cycles,57
nts_eco3,bench_mac_columns,16
nts_eco3,cell_area_um2,3018.54
nts_eco3,core_area_um2,73455.2
nts_eco3,die_area_um2,138998
nts_eco3,eco_cells_disturbed,0
nts_eco3,excepted_endpoints,0
nts_eco3,exceptions,2
nts_eco3,hold_slack_ns,0.007048
nts_eco3,latency_beyond_mlp_cycles,17
nts_eco3,period_ns,1
nts_eco3,power_mw,293.398
nts_eco3,setup_slack_ns,0.013843
nts_eco3,synth_cells,9539
nts_eco3,texel_interval_times_columns,80
nts_eco3,timed_endpoints,12842
nts_eco3,wire_length_um,362180
nts_lane,bench_cycles_per_texel,5
nts_lane,bench_latency_cycles,57
nts_lane,bench_mac_columns,16
nts_lane,cell_area_um2,3183.86
nts_lane,core_area_um2,8329.15
nts_lane,die_area_um2,11553.9
nts_lane,excepted_endpoints,0
nts_lane,exceptions,2
nts_lane,hold_slack_ns,0.010082
nts_lane,period_ns,1
nts_lane,power_mw,36.122
nts_lane,setup_slack_ns,0.049234
nts_lane,synth_cells,17705
nts_lane,timed_endpoints,14876
nts_lane,wire_length_um,149379
nts_lane_1100,bench_cycles_per_texel,5
nts_lane_1100,bench_latency_cycles,57
nts_lane_1100,bench_mac_columns,16
nts_lane_1100,cell_area_um2,3182.33
nts_lane_1100,core_area_um2,8329.15
nts_lane_1100,die_area_um2,11553.9
nts_lane_1100,excepted_endpoints,0
nts_lane_1100,exceptions,2
nts_lane_1100,hold_slack_ns,0.010171
nts_lane_1100,period_ns,0.909
nts_lane_1100,power_mw,39.5161
nts_lane_1100,setup_slack_ns,0.013145
nts_lane_1100,synth_cells,17485
nts_lane_1100,timed_endpoints,14876
nts_lane_1100,wire_length_um,142666
nts_lane_b,bench_cycles_per_texel,5
nts_lane_b,bench_latency_cycles,57
nts_lane_b,bench_mac_columns,16
nts_lane_b,cell_area_um2,3250.74
nts_lane_b,core_area_um2,8329.15
nts_lane_b,die_area_um2,11553.9
nts_lane_b,excepted_endpoints,0
nts_lane_b,exceptions,2
nts_lane_b,hold_slack_ns,0.006503
nts_lane_b,period_ns,1
nts_lane_b,power_mw,25.9919
nts_lane_b,setup_slack_ns,0.043491
nts_lane_b,synth_cells,17858
nts_lane_b,timed_endpoints,14886
nts_lane_b,wire_length_um,149319
