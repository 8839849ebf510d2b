name,figure,value
laiwu_l1d,bench_hit_latency_cycles,4
laiwu_l1d,bench_hit_load_cycles,1000
laiwu_l1d,bench_hits_end_ns,2028
laiwu_l1d,bench_hits_start_ns,779
laiwu_l1d,bench_mismatch_latency_cycles,7
laiwu_l1d,bench_reset_ready_cycles,261
laiwu_l1d,bench_store_wait_behind_window_cycles,0
laiwu_l1d,bench_virus_beat_rate,0.246
laiwu_l1d,bench_virus_check_access_rate,0.57
laiwu_l1d,bench_virus_cycles,8104
laiwu_l1d,bench_virus_data_access_rate,0.362
laiwu_l1d,bench_virus_end_ns,12881
laiwu_l1d,bench_virus_load_rate,0.524
laiwu_l1d,bench_virus_start_ns,2751
laiwu_l1d,bench_virus_store_rate,0.062
laiwu_l1d,bench_virus_tag_access_rate,0.601
laiwu_l1d,bench_workload_cycles,18272
laiwu_l1d,cell_area_um2,9417.29
laiwu_l1d,core_area_um2,37686.4
laiwu_l1d,die_area_um2,37791.4
laiwu_l1d,excepted_endpoints,4
laiwu_l1d,exceptions,5
laiwu_l1d,hold_slack_ns,0.011662
laiwu_l1d,max_delays_ns,11.25
laiwu_l1d,period_ns,1.25
laiwu_l1d,power_mw,58.0305
laiwu_l1d,setup_slack_ns,0.13934
laiwu_l1d,synth_cells,45202
laiwu_l1d,timed_endpoints,74907
laiwu_l1d,wire_length_um,657784
laiwu_l1d_937,bench_hit_latency_cycles,4
laiwu_l1d_937,bench_hit_load_cycles,1000
laiwu_l1d_937,bench_hits_end_ns,1729
laiwu_l1d_937,bench_hits_start_ns,664
laiwu_l1d_937,bench_mismatch_latency_cycles,7
laiwu_l1d_937,bench_reset_ready_cycles,261
laiwu_l1d_937,bench_store_wait_behind_window_cycles,0
laiwu_l1d_937,bench_virus_beat_rate,0.246
laiwu_l1d_937,bench_virus_check_access_rate,0.57
laiwu_l1d_937,bench_virus_cycles,8104
laiwu_l1d_937,bench_virus_data_access_rate,0.362
laiwu_l1d_937,bench_virus_end_ns,10985
laiwu_l1d_937,bench_virus_load_rate,0.524
laiwu_l1d_937,bench_virus_start_ns,2346
laiwu_l1d_937,bench_virus_store_rate,0.062
laiwu_l1d_937,bench_virus_tag_access_rate,0.601
laiwu_l1d_937,bench_workload_cycles,18272
laiwu_l1d_937,cell_area_um2,9403.49
laiwu_l1d_937,core_area_um2,37686.4
laiwu_l1d_937,die_area_um2,37791.4
laiwu_l1d_937,excepted_endpoints,4
laiwu_l1d_937,exceptions,5
laiwu_l1d_937,hold_slack_ns,0.011531
laiwu_l1d_937,max_delays_ns,11.066
laiwu_l1d_937,period_ns,1.066
laiwu_l1d_937,power_mw,68.6875
laiwu_l1d_937,setup_slack_ns,0.091123
laiwu_l1d_937,synth_cells,45095
laiwu_l1d_937,timed_endpoints,74907
laiwu_l1d_937,wire_length_um,696946
laiwu_l1d_compact,bench_hit_latency_cycles,4
laiwu_l1d_compact,bench_hit_load_cycles,1000
laiwu_l1d_compact,bench_hits_end_ns,2028
laiwu_l1d_compact,bench_hits_start_ns,779
laiwu_l1d_compact,bench_mismatch_latency_cycles,7
laiwu_l1d_compact,bench_reset_ready_cycles,261
laiwu_l1d_compact,bench_store_wait_behind_window_cycles,0
laiwu_l1d_compact,bench_virus_beat_rate,0.246
laiwu_l1d_compact,bench_virus_check_access_rate,0.57
laiwu_l1d_compact,bench_virus_cycles,8104
laiwu_l1d_compact,bench_virus_data_access_rate,0.362
laiwu_l1d_compact,bench_virus_end_ns,12881
laiwu_l1d_compact,bench_virus_load_rate,0.524
laiwu_l1d_compact,bench_virus_start_ns,2751
laiwu_l1d_compact,bench_virus_store_rate,0.062
laiwu_l1d_compact,bench_virus_tag_access_rate,0.601
laiwu_l1d_compact,bench_workload_cycles,18272
laiwu_l1d_compact,cell_area_um2,9370.1
laiwu_l1d_compact,core_area_um2,31275.8
laiwu_l1d_compact,die_area_um2,31371.5
laiwu_l1d_compact,excepted_endpoints,4
laiwu_l1d_compact,exceptions,5
laiwu_l1d_compact,hold_slack_ns,0.011189
laiwu_l1d_compact,max_delays_ns,11.25
laiwu_l1d_compact,period_ns,1.25
laiwu_l1d_compact,power_mw,57.4777
laiwu_l1d_compact,setup_slack_ns,0.130565
laiwu_l1d_compact,synth_cells,45202
laiwu_l1d_compact,timed_endpoints,74937
laiwu_l1d_compact,wire_length_um,604308
laiwu_l1d_eco2,bench_hit_latency_cycles,4
laiwu_l1d_eco2,bench_hit_load_cycles,1000
laiwu_l1d_eco2,bench_hits_end_ns,2023
laiwu_l1d_eco2,bench_hits_start_ns,774
laiwu_l1d_eco2,bench_mismatch_latency_cycles,7
laiwu_l1d_eco2,bench_reset_ready_cycles,261
laiwu_l1d_eco2,bench_store_wait_behind_window_cycles,0
laiwu_l1d_eco2,bench_virus_beat_rate,0.246
laiwu_l1d_eco2,bench_virus_check_access_rate,0.57
laiwu_l1d_eco2,bench_virus_cycles,8104
laiwu_l1d_eco2,bench_virus_data_access_rate,0.362
laiwu_l1d_eco2,bench_virus_end_ns,12881
laiwu_l1d_eco2,bench_virus_load_rate,0.524
laiwu_l1d_eco2,bench_virus_start_ns,2751
laiwu_l1d_eco2,bench_virus_store_rate,0.062
laiwu_l1d_eco2,bench_virus_tag_access_rate,0.601
laiwu_l1d_eco2,bench_workload_cycles,18367
laiwu_l1d_eco2,cell_area_um2,9162.16
laiwu_l1d_eco2,core_area_um2,37686.4
laiwu_l1d_eco2,die_area_um2,37791.4
laiwu_l1d_eco2,excepted_endpoints,4
laiwu_l1d_eco2,exceptions,5
laiwu_l1d_eco2,hold_slack_ns,0.011688
laiwu_l1d_eco2,max_delays_ns,11.25
laiwu_l1d_eco2,period_ns,1.25
laiwu_l1d_eco2,power_mw,57.9582
laiwu_l1d_eco2,setup_slack_ns,0.096515
laiwu_l1d_eco2,synth_cells,43931
laiwu_l1d_eco2,timed_endpoints,73787
laiwu_l1d_eco2,wire_length_um,676493
