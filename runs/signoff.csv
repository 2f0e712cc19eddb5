name,figure,value
saft,bench_record_cycles,1189
saft,bench_workload_from_ns,119315
saft,bench_workload_to_ns,222825
saft,cell_area_um2,755161
saft,core_area_um2,3.49144e+06
saft,die_area_um2,3.65676e+06
saft,excepted_endpoints,2224
saft,exceptions,8
saft,hold_slack_ns,0.071015
saft,max_delays_ns,10
saft,period_ns,10
saft,power_mw,45.5954
saft,setup_slack_ns,0.784726
saft,synth_cells,29577
saft,timed_endpoints,27556
saft,wire_length_um,2.39032e+06
