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
sapajou_rfs,bench_cycles_per_window,40
sapajou_rfs,cell_area_um2,10731.6
sapajou_rfs,core_area_um2,277249
sapajou_rfs,die_area_um2,277425
sapajou_rfs,excepted_endpoints,370
sapajou_rfs,exceptions,18
sapajou_rfs,hold_slack_ns,0.001221
sapajou_rfs,max_delays_ns,0.952
sapajou_rfs,period_ns,0.952
sapajou_rfs,power_mw,432.897
sapajou_rfs,setup_slack_ns,0.031367
sapajou_rfs,synth_cells,45686
sapajou_rfs,timed_endpoints,68804
sapajou_rfs,wire_length_um,1.39409e+06
