name,figure,value
rfs_lane,bench_hit_cycles_per_window,16
rfs_lane,cell_area_um2,14262.9
rfs_lane,core_area_um2,43623.9
rfs_lane,die_area_um2,44719.4
rfs_lane,excepted_endpoints,0
rfs_lane,exceptions,2
rfs_lane,hold_slack_ns,0.008491
rfs_lane,period_ns,0.952
rfs_lane,power_mw,78.5349
rfs_lane,setup_slack_ns,0.050072
rfs_lane,synth_cells,58085
rfs_lane,timed_endpoints,97768
rfs_lane,wire_length_um,1.1968e+06
sapajou_rfs,bench_cycles_per_window,39
sapajou_rfs,cell_area_um2,10754.1
sapajou_rfs,core_area_um2,286672
sapajou_rfs,die_area_um2,286850
sapajou_rfs,excepted_endpoints,370
sapajou_rfs,exceptions,18
sapajou_rfs,hold_slack_ns,0.00189
sapajou_rfs,max_delays_ns,0.952
sapajou_rfs,period_ns,0.952
sapajou_rfs,power_mw,428.486
sapajou_rfs,setup_slack_ns,0.004938
sapajou_rfs,synth_cells,46921
sapajou_rfs,timed_endpoints,71332
sapajou_rfs,wire_length_um,1.44827e+06
sapajou_rfs_counters,bench_cycles_per_window,39
sapajou_rfs_counters,cell_area_um2,10913.3
sapajou_rfs_counters,core_area_um2,286672
sapajou_rfs_counters,die_area_um2,286850
sapajou_rfs_counters,excepted_endpoints,370
sapajou_rfs_counters,exceptions,18
sapajou_rfs_counters,hold_slack_ns,0.008013
sapajou_rfs_counters,max_delays_ns,0.952
sapajou_rfs_counters,period_ns,0.952
sapajou_rfs_counters,power_mw,428.988
sapajou_rfs_counters,setup_slack_ns,0.021112
sapajou_rfs_counters,synth_cells,49210
sapajou_rfs_counters,timed_endpoints,71332
sapajou_rfs_counters,wire_length_um,1.51151e+06
