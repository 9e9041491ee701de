name,figure,value
bpr_lease,bench_admit_latency_cycles,5
bpr_lease,bench_admit_rate_pct,99.98
bpr_lease,bench_burst_blocks_lost,0
bpr_lease,bench_burst_return_cycles,619
bpr_lease,bench_burst_returns,62
bpr_lease,bench_burst_returns_in_24_cycles,6
bpr_lease,bench_burst_revokes_open,6
bpr_lease,bench_burst_start_ns,12668
bpr_lease,bench_cycles,13167
bpr_lease,bench_hold_resume_cycles,70
bpr_lease,bench_hold_revokes_reclaimed,0
bpr_lease,bench_hold_revokes_revoked,0
bpr_lease,bench_incast_places_end,5
bpr_lease,bench_incast_places_peak,6
bpr_lease,bench_incast_pools_revoking_end,0
bpr_lease,bench_incast_ready_cycles_slice0,21
bpr_lease,bench_incast_ready_cycles_slice1,1
bpr_lease,bench_incast_ready_cycles_slice2,1
bpr_lease,bench_incast_ready_cycles_slice3,1
bpr_lease,bench_incast_returns_slice0,1
bpr_lease,bench_incast_returns_slice1,1
bpr_lease,bench_incast_returns_slice2,1
bpr_lease,bench_incast_returns_slice3,1
bpr_lease,bench_incast_revokes,251
bpr_lease,bench_incast_want_report_wait_cycles,35
bpr_lease,bench_incast_want_wait_cycles,579
bpr_lease,bench_lease_held_peak,5
bpr_lease,bench_lease_held_total,126
bpr_lease,bench_lease_hold_longest_cycles,15
bpr_lease,bench_lease_rx_fifo_peak,4
bpr_lease,bench_reclaim_burst_first_pool,8
bpr_lease,bench_reclaim_burst_reclaim_offset,0
bpr_lease,bench_reclaim_burst_slice,2
bpr_lease,bench_release_rate_pct,99.98
bpr_lease,bench_return_to_lease_cycles_max,36
bpr_lease,bench_ring_peak_bursts,32
bpr_lease,bench_ring_peak_offsets,32
bpr_lease,bench_ring_peak_worst_offset,2
bpr_lease,bench_slice_held_peak,0
bpr_lease,bench_slice_held_total,0
bpr_lease,bench_slice_hold_longest_cycles,0
bpr_lease,bench_slice_ledger_peak,3
bpr_lease,bench_slice_rx_fifo_peak,3
bpr_lease,bench_window_end_ns,4657
bpr_lease,bench_window_start_ns,1324
bpr_lease,cell_area_um2,4306.65
bpr_lease,core_area_um2,10153.1
bpr_lease,die_area_um2,10377.3
bpr_lease,excepted_endpoints,0
bpr_lease,exceptions,2
bpr_lease,hold_slack_ns,0.005311
bpr_lease,period_ns,1.111
bpr_lease,power_mw,25.5064
bpr_lease,setup_slack_ns,0.113541
bpr_lease,synth_cells,25191
bpr_lease,timed_endpoints,24294
bpr_lease,wire_length_um,179621
bpr_lease_ghz,bench_admit_latency_cycles,5
bpr_lease_ghz,bench_admit_rate_pct,100
bpr_lease_ghz,bench_burst_blocks_lost,0
bpr_lease_ghz,bench_burst_return_cycles,604
bpr_lease_ghz,bench_burst_returns,58
bpr_lease_ghz,bench_burst_returns_in_24_cycles,6
bpr_lease_ghz,bench_burst_revokes_open,6
bpr_lease_ghz,bench_burst_start_ns,12239
bpr_lease_ghz,bench_cycles,14205
bpr_lease_ghz,bench_hold_resume_cycles,606
bpr_lease_ghz,bench_hold_revokes_reclaimed,0
bpr_lease_ghz,bench_hold_revokes_revoked,0
bpr_lease_ghz,bench_incast_places_end,0
bpr_lease_ghz,bench_incast_places_peak,6
bpr_lease_ghz,bench_incast_pools_revoking_end,0
bpr_lease_ghz,bench_incast_ready_cycles_slice0,5
bpr_lease_ghz,bench_incast_ready_cycles_slice1,5
bpr_lease_ghz,bench_incast_ready_cycles_slice2,5
bpr_lease_ghz,bench_incast_ready_cycles_slice3,5
bpr_lease_ghz,bench_incast_returns_slice0,1
bpr_lease_ghz,bench_incast_returns_slice1,1
bpr_lease_ghz,bench_incast_returns_slice2,1
bpr_lease_ghz,bench_incast_returns_slice3,1
bpr_lease_ghz,bench_incast_revokes,247
bpr_lease_ghz,bench_incast_want_report_wait_cycles,39
bpr_lease_ghz,bench_incast_want_wait_cycles,499
bpr_lease_ghz,bench_lease_held_peak,5
bpr_lease_ghz,bench_lease_held_total,126
bpr_lease_ghz,bench_lease_hold_longest_cycles,15
bpr_lease_ghz,bench_lease_rx_fifo_peak,4
bpr_lease_ghz,bench_reclaim_burst_first_pool,8
bpr_lease_ghz,bench_reclaim_burst_reclaim_offset,0
bpr_lease_ghz,bench_reclaim_burst_slice,2
bpr_lease_ghz,bench_release_rate_pct,100
bpr_lease_ghz,bench_return_to_lease_cycles_max,36
bpr_lease_ghz,bench_ring_peak_bursts,32
bpr_lease_ghz,bench_ring_peak_offsets,32
bpr_lease_ghz,bench_ring_peak_worst_offset,2
bpr_lease_ghz,bench_slice_held_peak,0
bpr_lease_ghz,bench_slice_held_total,0
bpr_lease_ghz,bench_slice_hold_longest_cycles,0
bpr_lease_ghz,bench_slice_ledger_peak,3
bpr_lease_ghz,bench_slice_rx_fifo_peak,3
bpr_lease_ghz,bench_window_end_ns,4183
bpr_lease_ghz,bench_window_start_ns,1195
bpr_lease_ghz,cell_area_um2,4306.65
bpr_lease_ghz,core_area_um2,10153.1
bpr_lease_ghz,die_area_um2,10377.3
bpr_lease_ghz,excepted_endpoints,0
bpr_lease_ghz,exceptions,2
bpr_lease_ghz,hold_slack_ns,0.005311
bpr_lease_ghz,period_ns,1
bpr_lease_ghz,power_mw,26.9242
bpr_lease_ghz,setup_slack_ns,0.037284
bpr_lease_ghz,synth_cells,25191
bpr_lease_ghz,timed_endpoints,24294
bpr_lease_ghz,wire_length_um,179621
bpr_slice,bench_admit_latency_cycles,5
bpr_slice,bench_admit_rate_pct,99.98
bpr_slice,bench_burst_blocks_lost,0
bpr_slice,bench_burst_return_cycles,619
bpr_slice,bench_burst_returns,62
bpr_slice,bench_burst_returns_in_24_cycles,6
bpr_slice,bench_burst_revokes_open,6
bpr_slice,bench_burst_start_ns,12668
bpr_slice,bench_cycles,13167
bpr_slice,bench_hold_resume_cycles,70
bpr_slice,bench_hold_revokes_reclaimed,0
bpr_slice,bench_hold_revokes_revoked,0
bpr_slice,bench_incast_places_end,5
bpr_slice,bench_incast_places_peak,6
bpr_slice,bench_incast_pools_revoking_end,0
bpr_slice,bench_incast_ready_cycles_slice0,21
bpr_slice,bench_incast_ready_cycles_slice1,1
bpr_slice,bench_incast_ready_cycles_slice2,1
bpr_slice,bench_incast_ready_cycles_slice3,1
bpr_slice,bench_incast_returns_slice0,1
bpr_slice,bench_incast_returns_slice1,1
bpr_slice,bench_incast_returns_slice2,1
bpr_slice,bench_incast_returns_slice3,1
bpr_slice,bench_incast_revokes,251
bpr_slice,bench_incast_want_report_wait_cycles,35
bpr_slice,bench_incast_want_wait_cycles,579
bpr_slice,bench_lease_held_peak,5
bpr_slice,bench_lease_held_total,126
bpr_slice,bench_lease_hold_longest_cycles,15
bpr_slice,bench_lease_rx_fifo_peak,4
bpr_slice,bench_reclaim_burst_first_pool,8
bpr_slice,bench_reclaim_burst_reclaim_offset,0
bpr_slice,bench_reclaim_burst_slice,2
bpr_slice,bench_release_rate_pct,99.98
bpr_slice,bench_return_to_lease_cycles_max,36
bpr_slice,bench_ring_peak_bursts,32
bpr_slice,bench_ring_peak_offsets,32
bpr_slice,bench_ring_peak_worst_offset,2
bpr_slice,bench_slice_held_peak,0
bpr_slice,bench_slice_held_total,0
bpr_slice,bench_slice_hold_longest_cycles,0
bpr_slice,bench_slice_ledger_peak,3
bpr_slice,bench_slice_rx_fifo_peak,3
bpr_slice,bench_window_end_ns,4657
bpr_slice,bench_window_start_ns,1324
bpr_slice,cell_area_um2,2987.91
bpr_slice,core_area_um2,7698.74
bpr_slice,die_area_um2,7890.08
bpr_slice,excepted_endpoints,4
bpr_slice,exceptions,3
bpr_slice,hold_slack_ns,0.010486
bpr_slice,max_delays_ns,0.961
bpr_slice,period_ns,1.111
bpr_slice,power_mw,23.7406
bpr_slice,setup_slack_ns,0.069628
bpr_slice,synth_cells,19275
bpr_slice,timed_endpoints,14198
bpr_slice,wire_length_um,145292
bpr_slice_b,bench_admit_latency_cycles,5
bpr_slice_b,bench_admit_rate_pct,99.98
bpr_slice_b,bench_burst_blocks_lost,0
bpr_slice_b,bench_burst_return_cycles,619
bpr_slice_b,bench_burst_returns,62
bpr_slice_b,bench_burst_returns_in_24_cycles,6
bpr_slice_b,bench_burst_revokes_open,6
bpr_slice_b,bench_burst_start_ns,12668
bpr_slice_b,bench_cycles,13167
bpr_slice_b,bench_hold_resume_cycles,70
bpr_slice_b,bench_hold_revokes_reclaimed,0
bpr_slice_b,bench_hold_revokes_revoked,0
bpr_slice_b,bench_incast_places_end,5
bpr_slice_b,bench_incast_places_peak,6
bpr_slice_b,bench_incast_pools_revoking_end,0
bpr_slice_b,bench_incast_ready_cycles_slice0,4
bpr_slice_b,bench_incast_ready_cycles_slice1,4
bpr_slice_b,bench_incast_ready_cycles_slice2,4
bpr_slice_b,bench_incast_ready_cycles_slice3,4
bpr_slice_b,bench_incast_returns_slice0,1
bpr_slice_b,bench_incast_returns_slice1,1
bpr_slice_b,bench_incast_returns_slice2,1
bpr_slice_b,bench_incast_returns_slice3,1
bpr_slice_b,bench_incast_revokes,256
bpr_slice_b,bench_incast_want_report_wait_cycles,35
bpr_slice_b,bench_incast_want_wait_cycles,579
bpr_slice_b,bench_lease_held_peak,5
bpr_slice_b,bench_lease_held_total,126
bpr_slice_b,bench_lease_hold_longest_cycles,15
bpr_slice_b,bench_lease_rx_fifo_peak,4
bpr_slice_b,bench_reclaim_burst_first_pool,8
bpr_slice_b,bench_reclaim_burst_reclaim_offset,0
bpr_slice_b,bench_reclaim_burst_slice,2
bpr_slice_b,bench_release_rate_pct,99.98
bpr_slice_b,bench_return_to_lease_cycles_max,36
bpr_slice_b,bench_ring_peak_bursts,32
bpr_slice_b,bench_ring_peak_offsets,32
bpr_slice_b,bench_ring_peak_worst_offset,2
bpr_slice_b,bench_slice_held_peak,0
bpr_slice_b,bench_slice_held_total,0
bpr_slice_b,bench_slice_hold_longest_cycles,0
bpr_slice_b,bench_slice_ledger_peak,3
bpr_slice_b,bench_slice_rx_fifo_peak,3
bpr_slice_b,bench_window_end_ns,4657
bpr_slice_b,bench_window_start_ns,1324
bpr_slice_b,cell_area_um2,3003.77
bpr_slice_b,core_area_um2,7698.74
bpr_slice_b,die_area_um2,7890.08
bpr_slice_b,eco_cells,239
bpr_slice_b,excepted_endpoints,0
bpr_slice_b,exceptions,2
bpr_slice_b,hold_slack_ns,0.010418
bpr_slice_b,period_ns,1.111
bpr_slice_b,power_mw,23.7479
bpr_slice_b,setup_slack_ns,0.118498
bpr_slice_b,synth_cells,19465
bpr_slice_b,timed_endpoints,14198
bpr_slice_b,wire_length_um,146885
bpr_slice_b_ghz,admit_mcells_per_s,1000
bpr_slice_b_ghz,bench_admit_latency_cycles,5
bpr_slice_b_ghz,bench_admit_rate_pct,100
bpr_slice_b_ghz,bench_burst_blocks_lost,0
bpr_slice_b_ghz,bench_burst_return_cycles,604
bpr_slice_b_ghz,bench_burst_returns,58
bpr_slice_b_ghz,bench_burst_returns_in_24_cycles,6
bpr_slice_b_ghz,bench_burst_revokes_open,6
bpr_slice_b_ghz,bench_burst_start_ns,12239
bpr_slice_b_ghz,bench_cycles,14205
bpr_slice_b_ghz,bench_hold_resume_cycles,606
bpr_slice_b_ghz,bench_hold_revokes_reclaimed,0
bpr_slice_b_ghz,bench_hold_revokes_revoked,0
bpr_slice_b_ghz,bench_incast_places_end,0
bpr_slice_b_ghz,bench_incast_places_peak,6
bpr_slice_b_ghz,bench_incast_pools_revoking_end,0
bpr_slice_b_ghz,bench_incast_ready_cycles_slice0,8
bpr_slice_b_ghz,bench_incast_ready_cycles_slice1,8
bpr_slice_b_ghz,bench_incast_ready_cycles_slice2,8
bpr_slice_b_ghz,bench_incast_ready_cycles_slice3,8
bpr_slice_b_ghz,bench_incast_returns_slice0,1
bpr_slice_b_ghz,bench_incast_returns_slice1,1
bpr_slice_b_ghz,bench_incast_returns_slice2,1
bpr_slice_b_ghz,bench_incast_returns_slice3,1
bpr_slice_b_ghz,bench_incast_revokes,250
bpr_slice_b_ghz,bench_incast_want_report_wait_cycles,35
bpr_slice_b_ghz,bench_incast_want_wait_cycles,495
bpr_slice_b_ghz,bench_lease_held_peak,5
bpr_slice_b_ghz,bench_lease_held_total,126
bpr_slice_b_ghz,bench_lease_hold_longest_cycles,15
bpr_slice_b_ghz,bench_lease_rx_fifo_peak,4
bpr_slice_b_ghz,bench_reclaim_burst_first_pool,8
bpr_slice_b_ghz,bench_reclaim_burst_reclaim_offset,0
bpr_slice_b_ghz,bench_reclaim_burst_slice,2
bpr_slice_b_ghz,bench_release_rate_pct,100
bpr_slice_b_ghz,bench_return_to_lease_cycles_max,36
bpr_slice_b_ghz,bench_ring_peak_bursts,32
bpr_slice_b_ghz,bench_ring_peak_offsets,32
bpr_slice_b_ghz,bench_ring_peak_worst_offset,2
bpr_slice_b_ghz,bench_slice_held_peak,0
bpr_slice_b_ghz,bench_slice_held_total,0
bpr_slice_b_ghz,bench_slice_hold_longest_cycles,0
bpr_slice_b_ghz,bench_slice_ledger_peak,3
bpr_slice_b_ghz,bench_slice_rx_fifo_peak,3
bpr_slice_b_ghz,bench_window_end_ns,4183
bpr_slice_b_ghz,bench_window_start_ns,1195
bpr_slice_b_ghz,cell_area_um2,3003.77
bpr_slice_b_ghz,core_area_um2,7698.74
bpr_slice_b_ghz,die_area_um2,7890.08
bpr_slice_b_ghz,eco_cells,239
bpr_slice_b_ghz,excepted_endpoints,0
bpr_slice_b_ghz,exceptions,2
bpr_slice_b_ghz,hold_slack_ns,0.010418
bpr_slice_b_ghz,period_ns,1
bpr_slice_b_ghz,power_mw,24.4396
bpr_slice_b_ghz,release_mcells_per_s,1000
bpr_slice_b_ghz,setup_slack_ns,0.054898
bpr_slice_b_ghz,synth_cells,19465
bpr_slice_b_ghz,timed_endpoints,14198
bpr_slice_b_ghz,wire_length_um,146885
bpr_slice_ghz,admit_mcells_per_s,1000
bpr_slice_ghz,bench_admit_latency_cycles,5
bpr_slice_ghz,bench_admit_rate_pct,100
bpr_slice_ghz,bench_burst_blocks_lost,0
bpr_slice_ghz,bench_burst_return_cycles,604
bpr_slice_ghz,bench_burst_returns,58
bpr_slice_ghz,bench_burst_returns_in_24_cycles,6
bpr_slice_ghz,bench_burst_revokes_open,6
bpr_slice_ghz,bench_burst_start_ns,12239
bpr_slice_ghz,bench_cycles,14205
bpr_slice_ghz,bench_hold_resume_cycles,606
bpr_slice_ghz,bench_hold_revokes_reclaimed,0
bpr_slice_ghz,bench_hold_revokes_revoked,0
bpr_slice_ghz,bench_incast_places_end,0
bpr_slice_ghz,bench_incast_places_peak,6
bpr_slice_ghz,bench_incast_pools_revoking_end,0
bpr_slice_ghz,bench_incast_ready_cycles_slice0,5
bpr_slice_ghz,bench_incast_ready_cycles_slice1,5
bpr_slice_ghz,bench_incast_ready_cycles_slice2,5
bpr_slice_ghz,bench_incast_ready_cycles_slice3,5
bpr_slice_ghz,bench_incast_returns_slice0,1
bpr_slice_ghz,bench_incast_returns_slice1,1
bpr_slice_ghz,bench_incast_returns_slice2,1
bpr_slice_ghz,bench_incast_returns_slice3,1
bpr_slice_ghz,bench_incast_revokes,247
bpr_slice_ghz,bench_incast_want_report_wait_cycles,39
bpr_slice_ghz,bench_incast_want_wait_cycles,499
bpr_slice_ghz,bench_lease_held_peak,5
bpr_slice_ghz,bench_lease_held_total,126
bpr_slice_ghz,bench_lease_hold_longest_cycles,15
bpr_slice_ghz,bench_lease_rx_fifo_peak,4
bpr_slice_ghz,bench_reclaim_burst_first_pool,8
bpr_slice_ghz,bench_reclaim_burst_reclaim_offset,0
bpr_slice_ghz,bench_reclaim_burst_slice,2
bpr_slice_ghz,bench_release_rate_pct,100
bpr_slice_ghz,bench_return_to_lease_cycles_max,36
bpr_slice_ghz,bench_ring_peak_bursts,32
bpr_slice_ghz,bench_ring_peak_offsets,32
bpr_slice_ghz,bench_ring_peak_worst_offset,2
bpr_slice_ghz,bench_slice_held_peak,0
bpr_slice_ghz,bench_slice_held_total,0
bpr_slice_ghz,bench_slice_hold_longest_cycles,0
bpr_slice_ghz,bench_slice_ledger_peak,3
bpr_slice_ghz,bench_slice_rx_fifo_peak,3
bpr_slice_ghz,bench_window_end_ns,4183
bpr_slice_ghz,bench_window_start_ns,1195
bpr_slice_ghz,cell_area_um2,2987.91
bpr_slice_ghz,core_area_um2,7698.74
bpr_slice_ghz,die_area_um2,7890.08
bpr_slice_ghz,excepted_endpoints,4
bpr_slice_ghz,exceptions,3
bpr_slice_ghz,hold_slack_ns,0.010486
bpr_slice_ghz,max_delays_ns,0.95
bpr_slice_ghz,period_ns,1
bpr_slice_ghz,power_mw,24.431
bpr_slice_ghz,release_mcells_per_s,1000
bpr_slice_ghz,setup_slack_ns,0.055339
bpr_slice_ghz,synth_cells,19275
bpr_slice_ghz,timed_endpoints,14198
bpr_slice_ghz,wire_length_um,145292
bpr_top,bench_admit_latency_cycles,5
bpr_top,bench_admit_rate_pct,99.98
bpr_top,bench_burst_blocks_lost,0
bpr_top,bench_burst_return_cycles,619
bpr_top,bench_burst_returns,62
bpr_top,bench_burst_returns_in_24_cycles,6
bpr_top,bench_burst_revokes_open,6
bpr_top,bench_burst_start_ns,12668
bpr_top,bench_cycles,13167
bpr_top,bench_hold_resume_cycles,70
bpr_top,bench_hold_revokes_reclaimed,0
bpr_top,bench_hold_revokes_revoked,0
bpr_top,bench_incast_places_end,5
bpr_top,bench_incast_places_peak,6
bpr_top,bench_incast_pools_revoking_end,0
bpr_top,bench_incast_ready_cycles_slice0,21
bpr_top,bench_incast_ready_cycles_slice1,1
bpr_top,bench_incast_ready_cycles_slice2,1
bpr_top,bench_incast_ready_cycles_slice3,1
bpr_top,bench_incast_returns_slice0,1
bpr_top,bench_incast_returns_slice1,1
bpr_top,bench_incast_returns_slice2,1
bpr_top,bench_incast_returns_slice3,1
bpr_top,bench_incast_revokes,251
bpr_top,bench_incast_want_report_wait_cycles,35
bpr_top,bench_incast_want_wait_cycles,579
bpr_top,bench_lease_held_peak,5
bpr_top,bench_lease_held_total,126
bpr_top,bench_lease_hold_longest_cycles,15
bpr_top,bench_lease_rx_fifo_peak,4
bpr_top,bench_reclaim_burst_first_pool,8
bpr_top,bench_reclaim_burst_reclaim_offset,0
bpr_top,bench_reclaim_burst_slice,2
bpr_top,bench_release_rate_pct,99.98
bpr_top,bench_return_to_lease_cycles_max,36
bpr_top,bench_ring_peak_bursts,32
bpr_top,bench_ring_peak_offsets,32
bpr_top,bench_ring_peak_worst_offset,2
bpr_top,bench_slice_held_peak,0
bpr_top,bench_slice_held_total,0
bpr_top,bench_slice_hold_longest_cycles,0
bpr_top,bench_slice_ledger_peak,3
bpr_top,bench_slice_rx_fifo_peak,3
bpr_top,bench_window_end_ns,4657
bpr_top,bench_window_start_ns,1324
bpr_top,cell_area_um2,1709.53
bpr_top,core_area_um2,56943.1
bpr_top,die_area_um2,57683.4
bpr_top,excepted_endpoints,566
bpr_top,exceptions,20
bpr_top,hold_slack_ns,0.010233
bpr_top,max_delays_ns,12.111
bpr_top,period_ns,1.111
bpr_top,power_mw,132.127
bpr_top,setup_slack_ns,0.164676
bpr_top,synth_cells,8038
bpr_top,timed_endpoints,12317
bpr_top,wire_length_um,153677
bpr_top_b,bench_admit_latency_cycles,5
bpr_top_b,bench_admit_rate_pct,99.98
bpr_top_b,bench_burst_blocks_lost,0
bpr_top_b,bench_burst_return_cycles,619
bpr_top_b,bench_burst_returns,62
bpr_top_b,bench_burst_returns_in_24_cycles,6
bpr_top_b,bench_burst_revokes_open,6
bpr_top_b,bench_burst_start_ns,12668
bpr_top_b,bench_cycles,13167
bpr_top_b,bench_hold_resume_cycles,70
bpr_top_b,bench_hold_revokes_reclaimed,0
bpr_top_b,bench_hold_revokes_revoked,0
bpr_top_b,bench_incast_places_end,5
bpr_top_b,bench_incast_places_peak,6
bpr_top_b,bench_incast_pools_revoking_end,0
bpr_top_b,bench_incast_ready_cycles_slice0,4
bpr_top_b,bench_incast_ready_cycles_slice1,4
bpr_top_b,bench_incast_ready_cycles_slice2,4
bpr_top_b,bench_incast_ready_cycles_slice3,4
bpr_top_b,bench_incast_returns_slice0,1
bpr_top_b,bench_incast_returns_slice1,1
bpr_top_b,bench_incast_returns_slice2,1
bpr_top_b,bench_incast_returns_slice3,1
bpr_top_b,bench_incast_revokes,256
bpr_top_b,bench_incast_want_report_wait_cycles,35
bpr_top_b,bench_incast_want_wait_cycles,579
bpr_top_b,bench_lease_held_peak,5
bpr_top_b,bench_lease_held_total,126
bpr_top_b,bench_lease_hold_longest_cycles,15
bpr_top_b,bench_lease_rx_fifo_peak,4
bpr_top_b,bench_reclaim_burst_first_pool,8
bpr_top_b,bench_reclaim_burst_reclaim_offset,0
bpr_top_b,bench_reclaim_burst_slice,2
bpr_top_b,bench_release_rate_pct,99.98
bpr_top_b,bench_return_to_lease_cycles_max,36
bpr_top_b,bench_ring_peak_bursts,32
bpr_top_b,bench_ring_peak_offsets,32
bpr_top_b,bench_ring_peak_worst_offset,2
bpr_top_b,bench_slice_held_peak,0
bpr_top_b,bench_slice_held_total,0
bpr_top_b,bench_slice_hold_longest_cycles,0
bpr_top_b,bench_slice_ledger_peak,3
bpr_top_b,bench_slice_rx_fifo_peak,3
bpr_top_b,bench_window_end_ns,4657
bpr_top_b,bench_window_start_ns,1324
bpr_top_b,cell_area_um2,1709.53
bpr_top_b,core_area_um2,56943.1
bpr_top_b,die_area_um2,57683.4
bpr_top_b,excepted_endpoints,566
bpr_top_b,exceptions,20
bpr_top_b,hold_slack_ns,0.010191
bpr_top_b,max_delays_ns,12.111
bpr_top_b,period_ns,1.111
bpr_top_b,power_mw,132.156
bpr_top_b,setup_slack_ns,0.16475
bpr_top_b,synth_cells,8038
bpr_top_b,timed_endpoints,12317
bpr_top_b,wire_length_um,153677
bpr_top_b_ghz,admit_mcells_per_s,1000
bpr_top_b_ghz,bench_admit_latency_cycles,5
bpr_top_b_ghz,bench_admit_rate_pct,100
bpr_top_b_ghz,bench_burst_blocks_lost,0
bpr_top_b_ghz,bench_burst_return_cycles,604
bpr_top_b_ghz,bench_burst_returns,58
bpr_top_b_ghz,bench_burst_returns_in_24_cycles,6
bpr_top_b_ghz,bench_burst_revokes_open,6
bpr_top_b_ghz,bench_burst_start_ns,12239
bpr_top_b_ghz,bench_cycles,14205
bpr_top_b_ghz,bench_hold_resume_cycles,606
bpr_top_b_ghz,bench_hold_revokes_reclaimed,0
bpr_top_b_ghz,bench_hold_revokes_revoked,0
bpr_top_b_ghz,bench_incast_places_end,0
bpr_top_b_ghz,bench_incast_places_peak,6
bpr_top_b_ghz,bench_incast_pools_revoking_end,0
bpr_top_b_ghz,bench_incast_ready_cycles_slice0,8
bpr_top_b_ghz,bench_incast_ready_cycles_slice1,8
bpr_top_b_ghz,bench_incast_ready_cycles_slice2,8
bpr_top_b_ghz,bench_incast_ready_cycles_slice3,8
bpr_top_b_ghz,bench_incast_returns_slice0,1
bpr_top_b_ghz,bench_incast_returns_slice1,1
bpr_top_b_ghz,bench_incast_returns_slice2,1
bpr_top_b_ghz,bench_incast_returns_slice3,1
bpr_top_b_ghz,bench_incast_revokes,250
bpr_top_b_ghz,bench_incast_want_report_wait_cycles,35
bpr_top_b_ghz,bench_incast_want_wait_cycles,495
bpr_top_b_ghz,bench_lease_held_peak,5
bpr_top_b_ghz,bench_lease_held_total,126
bpr_top_b_ghz,bench_lease_hold_longest_cycles,15
bpr_top_b_ghz,bench_lease_rx_fifo_peak,4
bpr_top_b_ghz,bench_reclaim_burst_first_pool,8
bpr_top_b_ghz,bench_reclaim_burst_reclaim_offset,0
bpr_top_b_ghz,bench_reclaim_burst_slice,2
bpr_top_b_ghz,bench_release_rate_pct,100
bpr_top_b_ghz,bench_return_to_lease_cycles_max,36
bpr_top_b_ghz,bench_ring_peak_bursts,32
bpr_top_b_ghz,bench_ring_peak_offsets,32
bpr_top_b_ghz,bench_ring_peak_worst_offset,2
bpr_top_b_ghz,bench_slice_held_peak,0
bpr_top_b_ghz,bench_slice_held_total,0
bpr_top_b_ghz,bench_slice_hold_longest_cycles,0
bpr_top_b_ghz,bench_slice_ledger_peak,3
bpr_top_b_ghz,bench_slice_rx_fifo_peak,3
bpr_top_b_ghz,bench_window_end_ns,4183
bpr_top_b_ghz,bench_window_start_ns,1195
bpr_top_b_ghz,cell_area_um2,1709.53
bpr_top_b_ghz,core_area_um2,56943.1
bpr_top_b_ghz,die_area_um2,57683.4
bpr_top_b_ghz,excepted_endpoints,566
bpr_top_b_ghz,exceptions,20
bpr_top_b_ghz,hold_slack_ns,0.010191
bpr_top_b_ghz,max_delays_ns,11
bpr_top_b_ghz,period_ns,1
bpr_top_b_ghz,power_mw,136.832
bpr_top_b_ghz,release_mcells_per_s,1000
bpr_top_b_ghz,setup_slack_ns,0.05675
bpr_top_b_ghz,synth_cells,8038
bpr_top_b_ghz,timed_endpoints,12317
bpr_top_b_ghz,wire_length_um,153677
bpr_top_ghz,admit_mcells_per_s,1000
bpr_top_ghz,bench_admit_latency_cycles,5
bpr_top_ghz,bench_admit_rate_pct,100
bpr_top_ghz,bench_burst_blocks_lost,0
bpr_top_ghz,bench_burst_return_cycles,604
bpr_top_ghz,bench_burst_returns,58
bpr_top_ghz,bench_burst_returns_in_24_cycles,6
bpr_top_ghz,bench_burst_revokes_open,6
bpr_top_ghz,bench_burst_start_ns,12239
bpr_top_ghz,bench_cycles,14205
bpr_top_ghz,bench_hold_resume_cycles,606
bpr_top_ghz,bench_hold_revokes_reclaimed,0
bpr_top_ghz,bench_hold_revokes_revoked,0
bpr_top_ghz,bench_incast_places_end,0
bpr_top_ghz,bench_incast_places_peak,6
bpr_top_ghz,bench_incast_pools_revoking_end,0
bpr_top_ghz,bench_incast_ready_cycles_slice0,5
bpr_top_ghz,bench_incast_ready_cycles_slice1,5
bpr_top_ghz,bench_incast_ready_cycles_slice2,5
bpr_top_ghz,bench_incast_ready_cycles_slice3,5
bpr_top_ghz,bench_incast_returns_slice0,1
bpr_top_ghz,bench_incast_returns_slice1,1
bpr_top_ghz,bench_incast_returns_slice2,1
bpr_top_ghz,bench_incast_returns_slice3,1
bpr_top_ghz,bench_incast_revokes,247
bpr_top_ghz,bench_incast_want_report_wait_cycles,39
bpr_top_ghz,bench_incast_want_wait_cycles,499
bpr_top_ghz,bench_lease_held_peak,5
bpr_top_ghz,bench_lease_held_total,126
bpr_top_ghz,bench_lease_hold_longest_cycles,15
bpr_top_ghz,bench_lease_rx_fifo_peak,4
bpr_top_ghz,bench_reclaim_burst_first_pool,8
bpr_top_ghz,bench_reclaim_burst_reclaim_offset,0
bpr_top_ghz,bench_reclaim_burst_slice,2
bpr_top_ghz,bench_release_rate_pct,100
bpr_top_ghz,bench_return_to_lease_cycles_max,36
bpr_top_ghz,bench_ring_peak_bursts,32
bpr_top_ghz,bench_ring_peak_offsets,32
bpr_top_ghz,bench_ring_peak_worst_offset,2
bpr_top_ghz,bench_slice_held_peak,0
bpr_top_ghz,bench_slice_held_total,0
bpr_top_ghz,bench_slice_hold_longest_cycles,0
bpr_top_ghz,bench_slice_ledger_peak,3
bpr_top_ghz,bench_slice_rx_fifo_peak,3
bpr_top_ghz,bench_window_end_ns,4183
bpr_top_ghz,bench_window_start_ns,1195
bpr_top_ghz,cell_area_um2,1709.53
bpr_top_ghz,core_area_um2,56943.1
bpr_top_ghz,die_area_um2,57683.4
bpr_top_ghz,excepted_endpoints,566
bpr_top_ghz,exceptions,20
bpr_top_ghz,hold_slack_ns,0.010233
bpr_top_ghz,max_delays_ns,11
bpr_top_ghz,period_ns,1
bpr_top_ghz,power_mw,136.798
bpr_top_ghz,release_mcells_per_s,1000
bpr_top_ghz,setup_slack_ns,0.056676
bpr_top_ghz,synth_cells,8038
bpr_top_ghz,timed_endpoints,12317
bpr_top_ghz,wire_length_um,153677
