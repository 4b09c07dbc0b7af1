name,figure,value
heligoland,cell_area_um2,1.83407e+06
heligoland,core_area_um2,7.08156e+06
heligoland,die_area_um2,1.1471e+07
heligoland,excepted_endpoints,985
heligoland,exceptions,25
heligoland,hold_slack_ns,0.088573
heligoland,max_delays_ns,5
heligoland,period_ns,10
heligoland,power_mw,48.3193
heligoland,setup_slack_ns,0.465426
heligoland,synth_cells,81669
heligoland,timed_endpoints,67171
heligoland,wire_length_um,8.17743e+06
