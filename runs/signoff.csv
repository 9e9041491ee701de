name,figure,value
bpr_lease,bench_admit_latency_cycles,5
bpr_lease,bench_admit_rate_pct,99.98
bpr_lease,bench_cycles,13167
bpr_lease,bench_release_rate_pct,99.98
bpr_lease,bench_window_end_ns,4657
bpr_lease,bench_window_start_ns,1324
bpr_lease,cell_area_um2,4199.19
bpr_lease,core_area_um2,10153.1
bpr_lease,die_area_um2,10377.3
bpr_lease,excepted_endpoints,0
bpr_lease,exceptions,2
bpr_lease,hold_slack_ns,0.003497
bpr_lease,period_ns,1.111
bpr_lease,power_mw,25.1454
bpr_lease,setup_slack_ns,0.031699
bpr_lease,synth_cells,24613
bpr_lease,timed_endpoints,23962
bpr_lease,wire_length_um,172633
bpr_slice,bench_admit_latency_cycles,5
bpr_slice,bench_admit_rate_pct,99.98
bpr_slice,bench_cycles,13167
bpr_slice,bench_release_rate_pct,99.98
bpr_slice,bench_window_end_ns,4657
bpr_slice,bench_window_start_ns,1324
bpr_slice,cell_area_um2,2937.02
bpr_slice,core_area_um2,7698.74
bpr_slice,die_area_um2,7890.08
bpr_slice,excepted_endpoints,4
bpr_slice,exceptions,3
bpr_slice,hold_slack_ns,0.007364
bpr_slice,max_delays_ns,0.961
bpr_slice,period_ns,1.111
bpr_slice,power_mw,23.7782
bpr_slice,setup_slack_ns,0.060269
bpr_slice,synth_cells,19043
bpr_slice,timed_endpoints,14198
bpr_slice,wire_length_um,145540
bpr_top,bench_admit_latency_cycles,5
bpr_top,bench_admit_rate_pct,99.98
bpr_top,bench_cycles,13167
bpr_top,bench_release_rate_pct,99.98
bpr_top,bench_window_end_ns,4657
bpr_top,bench_window_start_ns,1324
bpr_top,cell_area_um2,2071.96
bpr_top,core_area_um2,56943.1
bpr_top,die_area_um2,57683.4
bpr_top,excepted_endpoints,568
bpr_top,exceptions,20
bpr_top,hold_slack_ns,0.001293
bpr_top,max_delays_ns,12.111
bpr_top,period_ns,1.111
bpr_top,power_mw,132.599
bpr_top,setup_slack_ns,0.10766
bpr_top,synth_cells,8961
bpr_top,timed_endpoints,13842
bpr_top,wire_length_um,170121
