name,figure,value
saft-base,bench_record_cycles,1189
saft-base,bench_workload_from_ns,119315
saft-base,bench_workload_to_ns,222825
saft-base,cell_area_um2,738336
saft-base,core_area_um2,3.49144e+06
saft-base,die_area_um2,3.65676e+06
saft-base,excepted_endpoints,2208
saft-base,exceptions,8
saft-base,hold_slack_ns,0.068804
saft-base,max_delays_ns,10
saft-base,period_ns,10
saft-base,power_mw,39.5057
saft-base,setup_slack_ns,1.09863
saft-base,synth_cells,28849
saft-base,timed_endpoints,27626
saft-base,wire_length_um,2.31709e+06
