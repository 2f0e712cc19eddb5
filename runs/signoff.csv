name,figure,value
saft-base,bench_record_cycles,1189
saft-base,bench_workload_from_ns,119315
saft-base,bench_workload_to_ns,222825
saft-base,cell_area_um2,769061
saft-base,core_area_um2,3.49144e+06
saft-base,die_area_um2,3.65676e+06
saft-base,excepted_endpoints,2224
saft-base,exceptions,8
saft-base,hold_slack_ns,0.074664
saft-base,max_delays_ns,10
saft-base,period_ns,10
saft-base,power_mw,45.7758
saft-base,setup_slack_ns,0.777887
saft-base,synth_cells,29577
saft-base,timed_endpoints,27556
saft-base,wire_length_um,2.39972e+06
saft-eco,bench_record_cycles,1189
saft-eco,bench_workload_from_ns,119315
saft-eco,bench_workload_to_ns,222825
saft-eco,cell_area_um2,769061
saft-eco,core_area_um2,3.49144e+06
saft-eco,die_area_um2,3.65676e+06
saft-eco,excepted_endpoints,2224
saft-eco,exceptions,8
saft-eco,hold_slack_ns,0.074664
saft-eco,max_delays_ns,10
saft-eco,period_ns,10
saft-eco,power_mw,44.7432
saft-eco,setup_slack_ns,0.777893
saft-eco,synth_cells,29767
saft-eco,timed_endpoints,27556
saft-eco,wire_length_um,2.40122e+06
