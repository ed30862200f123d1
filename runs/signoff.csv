name,figure,value
torp_cluster,bench_bp_weights_per_cycle,15.44
torp_cluster,bench_bp_window_end_ns,10318
torp_cluster,bench_bp_window_start_ns,2670
torp_cluster,bench_bp_window_weights_per_cycle,11.23
torp_cluster,bench_fwd_cycles_per_1000_window_voxels,358
torp_cluster,bench_fwd_weights_per_cycle,29.89
torp_cluster,bench_fwd_window_weights_per_cycle,22.34
torp_cluster,bench_idle_end_ns,5703
torp_cluster,bench_idle_resume_cycles,0
torp_cluster,bench_idle_start_ns,3802
torp_cluster,cell_area_um2,9019.84
torp_cluster,core_area_um2,163938
torp_cluster,die_area_um2,167454
torp_cluster,excepted_endpoints,460
torp_cluster,exceptions,32
torp_cluster,hold_slack_ns,0.010395
torp_cluster,max_delays_ns,7.172
torp_cluster,period_ns,0.937
torp_cluster,power_mw,228.871
torp_cluster,setup_slack_ns,0.068293
torp_cluster,synth_cells,44398
torp_cluster,timed_endpoints,53738
torp_cluster,wire_length_um,1.41004e+06
torp_tile,bench_bp_weights_per_cycle,15.44
torp_tile,bench_bp_window_end_ns,10318
torp_tile,bench_bp_window_start_ns,2670
torp_tile,bench_bp_window_weights_per_cycle,11.23
torp_tile,bench_fwd_cycles_per_1000_window_voxels,358
torp_tile,bench_fwd_weights_per_cycle,29.89
torp_tile,bench_fwd_window_weights_per_cycle,22.34
torp_tile,bench_idle_end_ns,5703
torp_tile,bench_idle_resume_cycles,0
torp_tile,bench_idle_start_ns,3802
torp_tile,cell_area_um2,5808.42
torp_tile,core_area_um2,10065.1
torp_tile,die_area_um2,10505.1
torp_tile,excepted_endpoints,0
torp_tile,exceptions,2
torp_tile,hold_slack_ns,0.011639
torp_tile,period_ns,0.937
torp_tile,power_mw,14.6687
torp_tile,setup_slack_ns,0.027452
torp_tile,synth_cells,34848
torp_tile,timed_endpoints,28352
torp_tile,wire_length_um,192556
