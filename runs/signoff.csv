name,figure,value
saft,bench_record_cycles,1189
saft,bench_workload_from_ns,119315
saft,bench_workload_to_ns,222825
saft,cell_area_um2,828462
saft,core_area_um2,3.49096e+06
saft,die_area_um2,3.65659e+06
saft,excepted_endpoints,2218
saft,exceptions,8
saft,hold_slack_ns,0.066967
saft,max_delays_ns,10
saft,period_ns,10
saft,power_mw,58.3371
saft,setup_slack_ns,0.795157
saft,synth_cells,29628
saft,timed_endpoints,27546
saft,wire_length_um,2.36876e+06
