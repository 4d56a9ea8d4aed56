name,figure,value
icefall_ssm,bench_latency_max_cycles,11
icefall_ssm,bench_latency_spread_cycles,0
icefall_ssm,bench_latency_upper_max_cycles,10
icefall_ssm,bench_latency_upper_spread_cycles,0
icefall_ssm,bench_payload_gbps,81.92
icefall_ssm,cell_area_um2,1720.85
icefall_ssm,core_area_um2,177477
icefall_ssm,die_area_um2,178477
icefall_ssm,excepted_endpoints,4
icefall_ssm,exceptions,6
icefall_ssm,hold_slack_ns,0.007477
icefall_ssm,max_delays_ns,0.941
icefall_ssm,period_ns,0.941
icefall_ssm,power_mw,395.135
icefall_ssm,setup_slack_ns,0.046644
icefall_ssm,synth_cells,5657
icefall_ssm,timed_endpoints,11734
icefall_ssm,wire_length_um,128519
ssm_slice,cell_area_um2,4187.38
ssm_slice,core_area_um2,15519.7
ssm_slice,die_area_um2,15939.6
ssm_slice,excepted_endpoints,0
ssm_slice,exceptions,2
ssm_slice,hold_slack_ns,0.010721
ssm_slice,period_ns,0.941
ssm_slice,power_mw,48.9338
ssm_slice,setup_slack_ns,0.046606
ssm_slice,synth_cells,18598
ssm_slice,timed_endpoints,31142
ssm_slice,wire_length_um,186539
