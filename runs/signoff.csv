name,figure,value
heligoland,bench_pass_cycles,4660
heligoland,bench_power_from_ns,2.8314e+07
heligoland,bench_power_to_ns,5.32e+07
heligoland,bench_slot_passes,1241
heligoland,bench_workload_end_ns,5.38245e+07
heligoland,cell_area_um2,1.69576e+06
heligoland,core_area_um2,6.76333e+06
heligoland,die_area_um2,1.06662e+07
heligoland,excepted_endpoints,985
heligoland,exceptions,25
heligoland,hold_slack_ns,0.07875
heligoland,max_delays_ns,5
heligoland,period_ns,10
heligoland,power_mw,41.6921
heligoland,setup_slack_ns,0.548182
heligoland,synth_cells,81155
heligoland,timed_endpoints,57675
heligoland,wire_length_um,8.08584e+06
