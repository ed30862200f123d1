name,figure,value
torp_cluster,bench_bp_weights_per_cycle,15.29
torp_cluster,bench_bp_window_end_ns,10398
torp_cluster,bench_bp_window_start_ns,2667
torp_cluster,bench_bp_window_weights_per_cycle,11.13
torp_cluster,bench_fwd_cycles_per_1000_window_voxels,375.1
torp_cluster,bench_fwd_weights_per_cycle,28.52
torp_cluster,bench_fwd_window_weights_per_cycle,21.33
torp_cluster,bench_idle_end_ns,5704
torp_cluster,bench_idle_resume_cycles,0
torp_cluster,bench_idle_start_ns,3802
torp_cluster,cell_area_um2,11430.7
torp_cluster,core_area_um2,169227
torp_cluster,die_area_um2,172800
torp_cluster,excepted_endpoints,460
torp_cluster,exceptions,32
torp_cluster,hold_slack_ns,0.009094
torp_cluster,max_delays_ns,7.172
torp_cluster,period_ns,0.937
torp_cluster,power_mw,231.367
torp_cluster,setup_slack_ns,0.003953
torp_cluster,synth_cells,46359
torp_cluster,timed_endpoints,53412
torp_cluster,wire_length_um,1.39435e+06
torp_tile,bench_bp_weights_per_cycle,15.29
torp_tile,bench_bp_window_end_ns,10398
torp_tile,bench_bp_window_start_ns,2667
torp_tile,bench_bp_window_weights_per_cycle,11.13
torp_tile,bench_fwd_cycles_per_1000_window_voxels,375.1
torp_tile,bench_fwd_weights_per_cycle,28.52
torp_tile,bench_fwd_window_weights_per_cycle,21.33
torp_tile,bench_idle_end_ns,5704
torp_tile,bench_idle_resume_cycles,0
torp_tile,bench_idle_start_ns,3802
torp_tile,cell_area_um2,5876.4
torp_tile,core_area_um2,10432.3
torp_tile,die_area_um2,10880.2
torp_tile,excepted_endpoints,0
torp_tile,exceptions,2
torp_tile,hold_slack_ns,0.013474
torp_tile,period_ns,0.937
torp_tile,power_mw,11.6443
torp_tile,setup_slack_ns,0.020545
torp_tile,synth_cells,35025
torp_tile,timed_endpoints,29300
torp_tile,wire_length_um,188131
