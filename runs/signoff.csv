name,figure,value
torp_cluster,bench_bp_weights_per_cycle,15.48
torp_cluster,bench_bp_window_end_ns,10298
torp_cluster,bench_bp_window_start_ns,2670
torp_cluster,bench_bp_window_weights_per_cycle,11.26
torp_cluster,bench_fwd_cycles_per_1000_window_voxels,361.6
torp_cluster,bench_fwd_weights_per_cycle,29.59
torp_cluster,bench_fwd_window_weights_per_cycle,22.12
torp_cluster,bench_idle_end_ns,5703
torp_cluster,bench_idle_resume_cycles,0
torp_cluster,bench_idle_start_ns,3804
torp_cluster,cell_area_um2,9052.85
torp_cluster,core_area_um2,163938
torp_cluster,die_area_um2,167454
torp_cluster,excepted_endpoints,460
torp_cluster,exceptions,32
torp_cluster,hold_slack_ns,0.012072
torp_cluster,max_delays_ns,7.172
torp_cluster,period_ns,0.937
torp_cluster,power_mw,230.119
torp_cluster,setup_slack_ns,0.066399
torp_cluster,synth_cells,44995
torp_cluster,timed_endpoints,54110
torp_cluster,wire_length_um,1.41957e+06
torp_tile,bench_bp_weights_per_cycle,15.48
torp_tile,bench_bp_window_end_ns,10298
torp_tile,bench_bp_window_start_ns,2670
torp_tile,bench_bp_window_weights_per_cycle,11.26
torp_tile,bench_fwd_cycles_per_1000_window_voxels,361.6
torp_tile,bench_fwd_weights_per_cycle,29.59
torp_tile,bench_fwd_window_weights_per_cycle,22.12
torp_tile,bench_idle_end_ns,5703
torp_tile,bench_idle_resume_cycles,0
torp_tile,bench_idle_start_ns,3804
torp_tile,cell_area_um2,5841.4
torp_tile,core_area_um2,10065.1
torp_tile,die_area_um2,10505.1
torp_tile,excepted_endpoints,0
torp_tile,exceptions,2
torp_tile,hold_slack_ns,0.012625
torp_tile,period_ns,0.937
torp_tile,power_mw,14.9697
torp_tile,setup_slack_ns,0.035641
torp_tile,synth_cells,34773
torp_tile,timed_endpoints,28352
torp_tile,wire_length_um,209369
