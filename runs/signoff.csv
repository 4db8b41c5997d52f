name,figure,value
mxiq,bench_bist_cycles,1930
mxiq,bench_dispatch_to_operand_cycles,7
mxiq,bench_operand_stall_cycles,0
mxiq,bench_row_rate_pct,100
mxiq,cell_area_um2,13988.2
mxiq,core_area_um2,80061.7
mxiq,die_area_um2,82590.5
mxiq,excepted_endpoints,3406
mxiq,exceptions,18
mxiq,hold_slack_ns,0.009901
mxiq,max_delays_ns,11.111
mxiq,period_ns,1.111
mxiq,power_mw,154.066
mxiq,setup_slack_ns,0.049504
mxiq,synth_cells,68156
mxiq,timed_endpoints,135330
mxiq,wire_length_um,1.56581e+06
