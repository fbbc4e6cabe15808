name,figure,value
fext,bench_latency_qtr_cycles,52
fext,bench_root_cycles_per_block,89
fext,cell_area_um2,26001.1
fext,core_area_um2,47584.8
fext,die_area_um2,49481.5
fext,excepted_endpoints,615
fext,exceptions,21
fext,hold_slack_ns,0.011694
fext,max_delays_ns,39.0878
fext,period_ns,0.8889
fext,power_mw,89.2211
fext,setup_slack_ns,0.040848
fext,synth_cells,158293
fext,timed_endpoints,165486
fext,wire_length_um,856847
fext-eco2,bench_latency_qtr_cycles,52
fext-eco2,bench_root_cycles_per_block,89
fext-eco2,cell_area_um2,25375.7
fext-eco2,core_area_um2,47493.6
fext-eco2,die_area_um2,49388.5
fext-eco2,excepted_endpoints,615
fext-eco2,exceptions,21
fext-eco2,hold_slack_ns,0.011377
fext-eco2,max_delays_ns,39.0878
fext-eco2,period_ns,0.8889
fext-eco2,power_mw,87.8908
fext-eco2,setup_slack_ns,0.034504
fext-eco2,synth_cells,158146
fext-eco2,timed_endpoints,165483
fext-eco2,wire_length_um,854684
