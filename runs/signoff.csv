name,figure,value
fext,bench_latency_qtr_cycles,52
fext,bench_root_cycles_per_block,89
fext,cell_area_um2,25185.4
fext,core_area_um2,47676.1
fext,die_area_um2,49574.6
fext,excepted_endpoints,320
fext,exceptions,20
fext,hold_slack_ns,0.011195
fext,max_delays_ns,35.8889
fext,period_ns,0.8889
fext,power_mw,118.458
fext,setup_slack_ns,0.028204
fext,synth_cells,156786
fext,timed_endpoints,165351
fext,wire_length_um,837509
fext-eco1,bench_latency_qtr_cycles,52
fext-eco1,bench_root_cycles_per_block,89
fext-eco1,cell_area_um2,25189.5
fext-eco1,core_area_um2,47676.1
fext-eco1,die_area_um2,49574.6
fext-eco1,excepted_endpoints,49036
fext-eco1,exceptions,22
fext-eco1,hold_slack_ns,0.011195
fext-eco1,max_delays_ns,39.0878
fext-eco1,period_ns,0.8889
fext-eco1,power_mw,118.462
fext-eco1,setup_slack_ns,0.028204
fext-eco1,synth_cells,156828
fext-eco1,timed_endpoints,165341
fext-eco1,wire_length_um,837807
