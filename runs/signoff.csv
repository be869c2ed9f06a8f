name,figure,value
pim,bench_answer_rate_pct,100
pim,bench_cycles,75239
pim,bench_max_latency_cycles,7
pim,cell_area_um2,827795
pim,core_area_um2,4.0259e+06
pim,die_area_um2,4.11588e+06
pim,excepted_endpoints,1523
pim,exceptions,16
pim,hold_slack_ns,0.026478
pim,max_delays_ns,7.348
pim,period_ns,7.348
pim,power_mw,49.641
pim,setup_slack_ns,0.239151
pim,synth_cells,38841
pim,timed_endpoints,35753
pim,wire_length_um,3.75598e+06
pim_eco,bench_answer_rate_pct,100
pim_eco,bench_cycles,75239
pim_eco,bench_max_latency_cycles,7
pim_eco,cell_area_um2,827874
pim_eco,core_area_um2,4.0259e+06
pim_eco,die_area_um2,4.11588e+06
pim_eco,excepted_endpoints,1523
pim_eco,exceptions,16
pim_eco,hold_slack_ns,0.055172
pim_eco,max_delays_ns,7.348
pim_eco,period_ns,7.348
pim_eco,power_mw,49.7168
pim_eco,setup_slack_ns,0.239151
pim_eco,synth_cells,38841
pim_eco,timed_endpoints,35753
pim_eco,wire_length_um,3.76331e+06
