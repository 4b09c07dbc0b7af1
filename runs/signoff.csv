name,figure,value
heligoland,bench_pass_cycles,4664
heligoland,bench_slot_passes,1234
heligoland,bench_workload_end_ns,5.38245e+07
heligoland,cell_area_um2,1.90939e+06
heligoland,core_area_um2,7.24342e+06
heligoland,die_area_um2,1.16767e+07
heligoland,excepted_endpoints,989
heligoland,exceptions,25
heligoland,hold_slack_ns,0.068826
heligoland,max_delays_ns,5
heligoland,period_ns,10
heligoland,power_mw,48.4493
heligoland,setup_slack_ns,0.568397
heligoland,synth_cells,86908
heligoland,timed_endpoints,68343
heligoland,wire_length_um,9.12414e+06
