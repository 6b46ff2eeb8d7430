name,figure,value
tsmon,bench_core_cycles_per_packet,23.81
tsmon,bench_workload_end_ns,21056
tsmon,bench_workload_start_ns,11092
tsmon,cell_area_um2,15661.5
tsmon,core_area_um2,56125.8
tsmon,die_area_um2,57415.6
tsmon,excepted_endpoints,21234
tsmon,exceptions,18
tsmon,hold_slack_ns,0.003285
tsmon,max_delays_ns,0.8
tsmon,period_ns,0.8888
tsmon,power_mw,120.196
tsmon,setup_slack_ns,0.010568
tsmon,synth_cells,97483
tsmon,timed_endpoints,79796
tsmon,wire_length_um,844026
