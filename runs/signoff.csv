name,figure,value
ssm_slice,cell_area_um2,4137.64
ssm_slice,core_area_um2,15519.7
ssm_slice,die_area_um2,15939.6
ssm_slice,excepted_endpoints,0
ssm_slice,exceptions,2
ssm_slice,hold_slack_ns,0.007918
ssm_slice,period_ns,0.941
ssm_slice,power_mw,48.8549
ssm_slice,setup_slack_ns,0.052222
ssm_slice,synth_cells,18719
ssm_slice,timed_endpoints,31142
ssm_slice,wire_length_um,185055
