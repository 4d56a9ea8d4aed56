name,figure,value
icefall_ssm,bench_cycles,63406
icefall_ssm,bench_latency_max_cycles,11
icefall_ssm,bench_latency_spread_cycles,0
icefall_ssm,bench_latency_upper_max_cycles,10
icefall_ssm,bench_latency_upper_spread_cycles,0
icefall_ssm,bench_payload_gbps,81.92
icefall_ssm,bench_run_end_ns,59665
icefall_ssm,bench_run_start_ns,0
icefall_ssm,bench_window_client_words,8192
icefall_ssm,bench_window_cycles,3400
icefall_ssm,bench_window_end_ns,54650
icefall_ssm,bench_window_just_words,0
icefall_ssm,bench_window_multiframes,1
icefall_ssm,bench_window_positions,8192
icefall_ssm,bench_window_services,1024
icefall_ssm,bench_window_start_ns,51450.6
icefall_ssm,bench_window_words,8192
icefall_ssm,bench_window_words_per_cycle_slice,0.3012
icefall_ssm,bench_window_words_slice0,1024
icefall_ssm,bench_window_words_slice1,1024
icefall_ssm,bench_window_words_slice2,1024
icefall_ssm,bench_window_words_slice3,1024
icefall_ssm,bench_window_words_slice4,1024
icefall_ssm,bench_window_words_slice5,1024
icefall_ssm,bench_window_words_slice6,1024
icefall_ssm,bench_window_words_slice7,1024
icefall_ssm,cell_area_um2,1748.45
icefall_ssm,core_area_um2,177477
icefall_ssm,die_area_um2,178477
icefall_ssm,excepted_endpoints,4
icefall_ssm,exceptions,6
icefall_ssm,hold_slack_ns,0.008485
icefall_ssm,max_delays_ns,0.941
icefall_ssm,period_ns,0.941
icefall_ssm,power_mw,226.083
icefall_ssm,setup_slack_ns,0.060905
icefall_ssm,synth_cells,5385
icefall_ssm,timed_endpoints,11752
icefall_ssm,top_logic_power_mw,3.95719
icefall_ssm,wire_length_um,126012
icefall_ssm_s64,bench_cycles,59793
icefall_ssm_s64,bench_latency_max_cycles,11
icefall_ssm_s64,bench_latency_spread_cycles,0
icefall_ssm_s64,bench_latency_upper_max_cycles,10
icefall_ssm_s64,bench_latency_upper_spread_cycles,0
icefall_ssm_s64,bench_payload_gbps,81.92
icefall_ssm_s64,bench_run_end_ns,56265.2
icefall_ssm_s64,bench_run_start_ns,0
icefall_ssm_s64,bench_window_client_words,8192
icefall_ssm_s64,bench_window_cycles,3400
icefall_ssm_s64,bench_window_end_ns,51450.6
icefall_ssm_s64,bench_window_just_words,0
icefall_ssm_s64,bench_window_multiframes,1
icefall_ssm_s64,bench_window_positions,8192
icefall_ssm_s64,bench_window_services,512
icefall_ssm_s64,bench_window_start_ns,48251.2
icefall_ssm_s64,bench_window_words,8192
icefall_ssm_s64,bench_window_words_per_cycle_slice,0.3012
icefall_ssm_s64,bench_window_words_slice0,1024
icefall_ssm_s64,bench_window_words_slice1,1024
icefall_ssm_s64,bench_window_words_slice2,1024
icefall_ssm_s64,bench_window_words_slice3,1024
icefall_ssm_s64,bench_window_words_slice4,1024
icefall_ssm_s64,bench_window_words_slice5,1024
icefall_ssm_s64,bench_window_words_slice6,1024
icefall_ssm_s64,bench_window_words_slice7,1024
icefall_ssm_s64,cell_area_um2,1909.46
icefall_ssm_s64,core_area_um2,112862
icefall_ssm_s64,die_area_um2,113660
icefall_ssm_s64,excepted_endpoints,4
icefall_ssm_s64,exceptions,6
icefall_ssm_s64,hold_slack_ns,0.008168
icefall_ssm_s64,max_delays_ns,0.941
icefall_ssm_s64,period_ns,0.941
icefall_ssm_s64,power_mw,203.1
icefall_ssm_s64,setup_slack_ns,0.091339
icefall_ssm_s64,synth_cells,5385
icefall_ssm_s64,timed_endpoints,11752
icefall_ssm_s64,wire_length_um,113543
ssm_slice,bench_block_payload_gbps,81.92
ssm_slice,bench_cycles,5723
ssm_slice,bench_primed_words,914
ssm_slice,bench_run_end_ns,5391.07
ssm_slice,bench_run_start_ns,0
ssm_slice,bench_slice_payload_gbps,10.24
ssm_slice,bench_window_client_frames,388
ssm_slice,bench_window_client_words,975
ssm_slice,bench_window_cycles,3400
ssm_slice,bench_window_cycles_per_word,3.32
ssm_slice,bench_window_data_words,1024
ssm_slice,bench_window_end_ns,5207.85
ssm_slice,bench_window_just_words,0
ssm_slice,bench_window_multiframes,1
ssm_slice,bench_window_positions,1024
ssm_slice,bench_window_requests,0
ssm_slice,bench_window_services,128
ssm_slice,bench_window_start_ns,2005.05
ssm_slice,bench_window_words_per_cycle,0.3012
ssm_slice,cell_area_um2,4177.91
ssm_slice,core_area_um2,15519.7
ssm_slice,die_area_um2,15939.6
ssm_slice,excepted_endpoints,0
ssm_slice,exceptions,2
ssm_slice,hold_slack_ns,0.007504
ssm_slice,period_ns,0.941
ssm_slice,power_mw,27.7658
ssm_slice,power_without_memory_budget_mw,9.26578
ssm_slice,setup_slack_ns,0.050313
ssm_slice,synth_cells,18736
ssm_slice,timed_endpoints,31178
ssm_slice,wire_length_um,193829
ssm_slice_s64,bench_block_payload_gbps,81.92
ssm_slice_s64,bench_cycles,5657
ssm_slice_s64,bench_primed_words,501
ssm_slice_s64,bench_run_end_ns,5328.89
ssm_slice_s64,bench_run_start_ns,0
ssm_slice_s64,bench_slice_payload_gbps,10.24
ssm_slice_s64,bench_window_client_frames,420
ssm_slice_s64,bench_window_client_words,1034
ssm_slice_s64,bench_window_cycles,3400
ssm_slice_s64,bench_window_cycles_per_word,3.32
ssm_slice_s64,bench_window_data_words,1024
ssm_slice_s64,bench_window_end_ns,5207.85
ssm_slice_s64,bench_window_just_words,0
ssm_slice_s64,bench_window_multiframes,1
ssm_slice_s64,bench_window_positions,1024
ssm_slice_s64,bench_window_requests,0
ssm_slice_s64,bench_window_services,64
ssm_slice_s64,bench_window_start_ns,2005.05
ssm_slice_s64,bench_window_words_per_cycle,0.3012
ssm_slice_s64,cell_area_um2,2412.96
ssm_slice_s64,core_area_um2,9447.84
ssm_slice_s64,die_area_um2,9776.06
ssm_slice_s64,excepted_endpoints,0
ssm_slice_s64,exceptions,2
ssm_slice_s64,hold_slack_ns,0.008916
ssm_slice_s64,period_ns,0.941
ssm_slice_s64,power_mw,24.8649
ssm_slice_s64,setup_slack_ns,0.051654
ssm_slice_s64,synth_cells,10958
ssm_slice_s64,timed_endpoints,18286
ssm_slice_s64,wire_length_um,121891
