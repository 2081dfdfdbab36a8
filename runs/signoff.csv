name,figure,value
lzxd,bench_cycles,3818
lzxd,bench_idle_end_ns,6580.8
lzxd,bench_idle_start_ns,4080.8
lzxd,bench_load_end_ns,3914.8
lzxd,bench_load_start_ns,96.8
lzxd,bench_peak_bytes_per_cycle,16
lzxd,bench_rebuild_cycles,578
lzxd,cell_area_um2,8262.4
lzxd,core_area_um2,38832.8
lzxd,die_area_um2,40601.3
lzxd,excepted_endpoints,36
lzxd,exceptions,8
lzxd,hold_slack_ns,0.00154
lzxd,max_delays_ns,1
lzxd,period_ns,1
lzxd,power_mw,73.9014
lzxd,setup_slack_ns,0.006057
lzxd,synth_cells,60600
lzxd,timed_endpoints,33282
lzxd,wire_length_um,549171
lzxd_8533,bench_cycles,3818
lzxd_8533,bench_idle_end_ns,6172.7
lzxd_8533,bench_idle_start_ns,3827.7
lzxd_8533,bench_load_end_ns,3672
lzxd_8533,bench_load_start_ns,90.8
lzxd_8533,bench_peak_bytes_per_cycle,16
lzxd_8533,bench_rebuild_cycles,578
lzxd_8533,cell_area_um2,8439.21
lzxd_8533,core_area_um2,38832.8
lzxd_8533,die_area_um2,40601.3
lzxd_8533,excepted_endpoints,36
lzxd_8533,exceptions,8
lzxd_8533,hold_slack_ns,0.005546
lzxd_8533,max_delays_ns,0.9375
lzxd_8533,period_ns,0.9375
lzxd_8533,power_mw,78.6551
lzxd_8533,setup_slack_ns,0.006699
lzxd_8533,synth_cells,60566
lzxd_8533,timed_endpoints,33286
lzxd_8533,wire_length_um,557903
lzxd_8533_2_2,bench_cycles,3818
lzxd_8533_2_2,bench_idle_end_ns,6172.7
lzxd_8533_2_2,bench_idle_start_ns,3827.7
lzxd_8533_2_2,bench_load_end_ns,3672
lzxd_8533_2_2,bench_load_start_ns,90.8
lzxd_8533_2_2,bench_peak_bytes_per_cycle,16
lzxd_8533_2_2,bench_rebuild_cycles,578
lzxd_8533_2_2,cell_area_um2,8472.48
lzxd_8533_2_2,core_area_um2,38832.8
lzxd_8533_2_2,die_area_um2,40601.3
lzxd_8533_2_2,excepted_endpoints,32
lzxd_8533_2_2,exceptions,8
lzxd_8533_2_2,hold_slack_ns,0.005234
lzxd_8533_2_2,max_delays_ns,0.9375
lzxd_8533_2_2,period_ns,0.9375
lzxd_8533_2_2,power_mw,78.8241
lzxd_8533_2_2,setup_slack_ns,0.011178
lzxd_8533_2_2,synth_cells,60780
lzxd_8533_2_2,timed_endpoints,33292
lzxd_8533_2_2,wire_length_um,560599
lzxd_8533_eco1,bench_cycles,3818
lzxd_8533_eco1,bench_idle_end_ns,6172.7
lzxd_8533_eco1,bench_idle_start_ns,3827.7
lzxd_8533_eco1,bench_load_end_ns,3672
lzxd_8533_eco1,bench_load_start_ns,90.8
lzxd_8533_eco1,bench_peak_bytes_per_cycle,16
lzxd_8533_eco1,bench_rebuild_cycles,578
lzxd_8533_eco1,cell_area_um2,8439.21
lzxd_8533_eco1,core_area_um2,38832.8
lzxd_8533_eco1,die_area_um2,40601.3
lzxd_8533_eco1,excepted_endpoints,36
lzxd_8533_eco1,exceptions,8
lzxd_8533_eco1,hold_slack_ns,0.005546
lzxd_8533_eco1,max_delays_ns,0.9375
lzxd_8533_eco1,period_ns,0.9375
lzxd_8533_eco1,power_mw,78.6561
lzxd_8533_eco1,setup_slack_ns,0.006699
lzxd_8533_eco1,synth_cells,60475
lzxd_8533_eco1,timed_endpoints,33288
lzxd_8533_eco1,wire_length_um,558022
lzxd_eco1,bench_cycles,3818
lzxd_eco1,bench_idle_end_ns,6580.8
lzxd_eco1,bench_idle_start_ns,4080.8
lzxd_eco1,bench_load_end_ns,3914.8
lzxd_eco1,bench_load_start_ns,96.8
lzxd_eco1,bench_peak_bytes_per_cycle,16
lzxd_eco1,bench_rebuild_cycles,578
lzxd_eco1,cell_area_um2,8271.02
lzxd_eco1,core_area_um2,38832.8
lzxd_eco1,die_area_um2,40601.3
lzxd_eco1,excepted_endpoints,36
lzxd_eco1,exceptions,8
lzxd_eco1,hold_slack_ns,0.007019
lzxd_eco1,max_delays_ns,1
lzxd_eco1,period_ns,1
lzxd_eco1,power_mw,73.9056
lzxd_eco1,setup_slack_ns,0.006084
lzxd_eco1,synth_cells,60566
lzxd_eco1,timed_endpoints,33284
lzxd_eco1,wire_length_um,549422
