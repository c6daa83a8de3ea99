name,figure,value
lfs_lane,bench_sb_cycles,2279
lfs_lane,bench_sb_interval_cycles,2264
lfs_lane,bench_superblocks_per_second,441696
lfs_lane,cell_area_um2,5441.91
lfs_lane,core_area_um2,21385.7
lfs_lane,die_area_um2,21385.7
lfs_lane,excepted_endpoints,0
lfs_lane,exceptions,2
lfs_lane,hold_slack_ns,0.008343
lfs_lane,period_ns,1
lfs_lane,power_mw,53.4682
lfs_lane,setup_slack_ns,0.040089
lfs_lane,synth_cells,29168
lfs_lane,timed_endpoints,28924
lfs_lane,wire_length_um,296561
