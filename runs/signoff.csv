name,figure,value
pim,bench_answer_rate_pct,100
pim,bench_cycles,75239
pim,bench_max_latency_cycles,7
pim,cell_area_um2,813123
pim,core_area_um2,4.0259e+06
pim,die_area_um2,4.11588e+06
pim,excepted_endpoints,1519
pim,exceptions,16
pim,hold_slack_ns,0.049831
pim,max_delays_ns,7.348
pim,period_ns,7.348
pim,power_mw,49.8666
pim,setup_slack_ns,0.229545
pim,synth_cells,38318
pim,timed_endpoints,35358
pim,wire_length_um,3.63766e+06
pim_eco,bench_answer_rate_pct,100
pim_eco,bench_cycles,75239
pim_eco,bench_max_latency_cycles,7
pim_eco,cell_area_um2,813147
pim_eco,core_area_um2,4.0259e+06
pim_eco,die_area_um2,4.11588e+06
pim_eco,excepted_endpoints,1519
pim_eco,exceptions,16
pim_eco,hold_slack_ns,0.050336
pim_eco,max_delays_ns,7.348
pim_eco,period_ns,7.348
pim_eco,power_mw,49.9549
pim_eco,setup_slack_ns,0.229545
pim_eco,synth_cells,38318
pim_eco,timed_endpoints,35358
pim_eco,wire_length_um,3.64573e+06
