name,figure,value
rfix,bench_cycles_per_record,384
rfix,cell_area_um2,826196
rfix,core_area_um2,2.10247e+06
rfix,die_area_um2,2.16713e+06
rfix,excepted_endpoints,10972
rfix,exceptions,13
rfix,hold_slack_ns,0.034497
rfix,max_delays_ns,58.333
rfix,period_ns,8.333
rfix,power_mw,54.5237
rfix,setup_slack_ns,0.079311
rfix,synth_cells,49951
rfix,timed_endpoints,26279
rfix,wire_length_um,2.91033e+06
