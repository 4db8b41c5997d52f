name,figure,value
mxiq,bench_bist_cycles,1930
mxiq,bench_dispatch_to_operand_cycles,7
mxiq,bench_operand_stall_cycles,0
mxiq,bench_row_rate_pct,100
mxiq,cell_area_um2,13452.2
mxiq,core_area_um2,80061.7
mxiq,die_area_um2,82590.5
mxiq,excepted_endpoints,3372
mxiq,exceptions,18
mxiq,hold_slack_ns,0.010254
mxiq,max_delays_ns,10.9375
mxiq,period_ns,0.9375
mxiq,power_mw,180.668
mxiq,setup_slack_ns,0.028462
mxiq,synth_cells,71442
mxiq,timed_endpoints,135341
mxiq,wire_length_um,1.6155e+06
mxiq_eco,bench_bist_cycles,1930
mxiq_eco,bench_dispatch_to_operand_cycles,7
mxiq_eco,bench_operand_stall_cycles,0
mxiq_eco,bench_row_rate_pct,100
mxiq_eco,cell_area_um2,13988.2
mxiq_eco,core_area_um2,80061.7
mxiq_eco,die_area_um2,82590.5
mxiq_eco,excepted_endpoints,3406
mxiq_eco,exceptions,18
mxiq_eco,hold_slack_ns,0.006126
mxiq_eco,max_delays_ns,11.111
mxiq_eco,period_ns,1.111
mxiq_eco,power_mw,154.068
mxiq_eco,setup_slack_ns,0.047957
mxiq_eco,synth_cells,68203
mxiq_eco,timed_endpoints,135330
mxiq_eco,wire_length_um,1.56781e+06
