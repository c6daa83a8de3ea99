name,figure,value
lfs_lane,bench_sb_cycles,2281
lfs_lane,bench_sb_interval_cycles,2281
lfs_lane,bench_superblocks_per_second,438404
lfs_lane,cell_area_um2,5438.73
lfs_lane,core_area_um2,23761.8
lfs_lane,die_area_um2,23761.8
lfs_lane,excepted_endpoints,0
lfs_lane,exceptions,2
lfs_lane,hold_slack_ns,0.008756
lfs_lane,period_ns,1
lfs_lane,power_mw,53.2828
lfs_lane,setup_slack_ns,0.041314
lfs_lane,synth_cells,29168
lfs_lane,timed_endpoints,28924
lfs_lane,wire_length_um,299534
lfs_lane_eco,bench_sb_cycles,2281
lfs_lane_eco,bench_sb_interval_cycles,2281
lfs_lane_eco,bench_superblocks_per_second,438404
lfs_lane_eco,cell_area_um2,5438.73
lfs_lane_eco,core_area_um2,23761.8
lfs_lane_eco,die_area_um2,23761.8
lfs_lane_eco,excepted_endpoints,0
lfs_lane_eco,exceptions,2
lfs_lane_eco,hold_slack_ns,0.009281
lfs_lane_eco,period_ns,1
lfs_lane_eco,power_mw,53.3944
lfs_lane_eco,setup_slack_ns,0.035627
lfs_lane_eco,synth_cells,29168
lfs_lane_eco,timed_endpoints,28924
lfs_lane_eco,wire_length_um,299534
lfs_top,bench_sb_cycles,2281
lfs_top,bench_sb_interval_cycles,2281
lfs_top,bench_superblocks_per_second,438404
lfs_top,cell_area_um2,4305.33
lfs_top,core_area_um2,19211.8
lfs_top,die_area_um2,173604
lfs_top,excepted_endpoints,928
lfs_top,exceptions,11
lfs_top,hold_slack_ns,0.01167
lfs_top,max_delays_ns,11
lfs_top,period_ns,1
lfs_top,power_mw,338.663
lfs_top,setup_slack_ns,0.0375
lfs_top,synth_cells,16705
lfs_top,timed_endpoints,30668
lfs_top,wire_length_um,468845
lfs_top8,bench_sb_cycles,2285
lfs_top8,bench_sb_interval_cycles,2285
lfs_top8,bench_superblocks_per_second,437637
lfs_top8,cell_area_um2,5138.85
lfs_top8,core_area_um2,104036
lfs_top8,die_area_um2,310838
lfs_top8,excepted_endpoints,938
lfs_top8,exceptions,11
lfs_top8,hold_slack_ns,0.010347
lfs_top8,max_delays_ns,11
lfs_top8,period_ns,1
lfs_top8,power_mw,448.319
lfs_top8,setup_slack_ns,0.004669
lfs_top8,synth_cells,18912
lfs_top8,timed_endpoints,35308
lfs_top8,wire_length_um,871732
lfs_top_eco,bench_sb_cycles,2281
lfs_top_eco,bench_sb_interval_cycles,2281
lfs_top_eco,bench_superblocks_per_second,438404
lfs_top_eco,cell_area_um2,4305.33
lfs_top_eco,core_area_um2,19211.8
lfs_top_eco,die_area_um2,173604
lfs_top_eco,excepted_endpoints,928
lfs_top_eco,exceptions,11
lfs_top_eco,hold_slack_ns,0.010931
lfs_top_eco,max_delays_ns,11
lfs_top_eco,period_ns,1
lfs_top_eco,power_mw,339.432
lfs_top_eco,setup_slack_ns,0.036311
lfs_top_eco,synth_cells,16705
lfs_top_eco,timed_endpoints,30668
lfs_top_eco,wire_length_um,468845
