name,figure,value
heligoland,bench_pass_cycles,4661
heligoland,bench_power_from_ns,2.8314e+07
heligoland,bench_power_to_ns,5.32e+07
heligoland,bench_slot_passes,1241
heligoland,bench_workload_end_ns,5.38245e+07
heligoland,cell_area_um2,1.74897e+06
heligoland,core_area_um2,6.92153e+06
heligoland,die_area_um2,1.08647e+07
heligoland,excepted_endpoints,985
heligoland,exceptions,25
heligoland,hold_slack_ns,0.114431
heligoland,max_delays_ns,5
heligoland,period_ns,10
heligoland,power_mw,42.6537
heligoland,setup_slack_ns,0.077745
heligoland,synth_cells,83842
heligoland,timed_endpoints,58345
heligoland,wire_length_um,8.27667e+06
