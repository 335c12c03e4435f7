name,figure,value
iwt_bank,bench_bank_order_single_queue_writes_per_kcycle,1000
iwt_bank,bench_bank_order_wait_bound_edges,8
iwt_bank,bench_bank_order_wait_edges,4
iwt_bank,bench_burst_first_latency_cycles,13
iwt_bank,bench_burst_second_latency_cycles,14
iwt_bank,bench_burst_third_latency_cycles,15
iwt_bank,bench_cycles,60103
iwt_bank,bench_device_latency_cycles,13
iwt_bank,bench_device_writes_per_kcycle,1000
iwt_bank,bench_flip_stream_positions,12
iwt_bank,bench_four_queue_window_cycles,10000
iwt_bank,bench_four_queue_writes_per_kcycle,1000
iwt_bank,bench_host_bound_per_kcycle,1000
iwt_bank,bench_host_writes_per_kcycle,1000
iwt_bank,bench_onebank_picker_turns,68
iwt_bank,bench_onebank_release_writes_per_kcycle,491
iwt_bank,bench_onebank_writes_per_kcycle,500
iwt_bank,bench_pair_first_latency_cycles,13
iwt_bank,bench_pair_second_latency_cycles,13
iwt_bank,bench_queue_turns_longest_run,6
iwt_bank,bench_random_single_queue_writes_per_kcycle,965.2
iwt_bank,bench_random_writes_per_kcycle,896.3
iwt_bank,bench_single_queue_window_cycles,10000
iwt_bank,bench_single_queue_writes_per_kcycle,1000
iwt_bank,bench_stream_beside_enqueue_run,14
iwt_bank,bench_three_queue_window_cycles,10000
iwt_bank,bench_three_queue_writes_per_kcycle,1000
iwt_bank,bench_two_queue_window_cycles,10000
iwt_bank,bench_two_queue_writes_per_kcycle,1000
iwt_bank,bench_window_end_ns,13190.9
iwt_bank,bench_window_start_ns,2080.9
iwt_bank,cell_area_um2,6512.86
iwt_bank,core_area_um2,16245.9
iwt_bank,die_area_um2,16801.3
iwt_bank,excepted_endpoints,0
iwt_bank,exceptions,1
iwt_bank,hold_slack_ns,0.006568
iwt_bank,period_ns,1.111
iwt_bank,power_mw,44.5688
iwt_bank,setup_slack_ns,0.024275
iwt_bank,synth_cells,30030
iwt_bank,timed_endpoints,62204
iwt_bank,wire_length_um,468993
iwt_top,bench_cycles,14747
iwt_top,bench_device_latency_cycles,13
iwt_top,bench_device_writes_per_kcycle,1000
iwt_top,bench_host_bound_per_kcycle,1000
iwt_top,bench_host_writes_per_kcycle,1000
iwt_top,bench_onebank_writes_per_kcycle,500
iwt_top,bench_random_writes_per_kcycle,911.3
iwt_top,bench_single_queue_writes_per_kcycle,442.5
iwt_top,bench_window_end_ns,13190.9
iwt_top,bench_window_start_ns,2080.9
iwt_top,cell_area_um2,15235.3
iwt_top,core_area_um2,108403
iwt_top,die_area_um2,109856
iwt_top,excepted_endpoints,0
iwt_top,exceptions,1
iwt_top,hold_slack_ns,-0.216489
iwt_top,host_bias_efficiency,1
iwt_top,period_ns,1.111
iwt_top,power_mw,240.937
iwt_top,setup_slack_ns,-0.560464
iwt_top,synth_cells,56673
iwt_top,timed_endpoints,129636
iwt_top,wire_length_um,1.81692e+06
