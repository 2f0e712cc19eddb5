name,figure,value
saft-base,bench_record_cycles,1189
saft-base,bench_workload_from_ns,119315
saft-base,bench_workload_to_ns,222825
saft-base,cell_area_um2,741741
saft-base,core_area_um2,3.49144e+06
saft-base,die_area_um2,3.65676e+06
saft-base,excepted_endpoints,2232
saft-base,exceptions,8
saft-base,hold_slack_ns,0.061356
saft-base,max_delays_ns,10
saft-base,period_ns,10
saft-base,power_mw,39.534
saft-base,setup_slack_ns,0.976653
saft-base,synth_cells,28932
saft-base,timed_endpoints,27608
saft-base,wire_length_um,2.35365e+06
