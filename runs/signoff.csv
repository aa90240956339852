name,figure,value
rfs_lane,bench_hit_cycles_per_window,16
rfs_lane,cell_area_um2,13449.4
rfs_lane,core_area_um2,41984
rfs_lane,die_area_um2,42923.5
rfs_lane,excepted_endpoints,0
rfs_lane,exceptions,2
rfs_lane,hold_slack_ns,0.010866
rfs_lane,period_ns,0.952
rfs_lane,power_mw,79.7863
rfs_lane,setup_slack_ns,0.050625
rfs_lane,synth_cells,48698
rfs_lane,timed_endpoints,94654
rfs_lane,wire_length_um,927893
