name,figure,value
rfix,bench_cycles_per_record,384
rfix,cell_area_um2,801373
rfix,core_area_um2,2.10247e+06
rfix,die_area_um2,2.16713e+06
rfix,excepted_endpoints,10992
rfix,exceptions,13
rfix,hold_slack_ns,0.041242
rfix,max_delays_ns,58.333
rfix,period_ns,8.333
rfix,power_mw,40.9711
rfix,setup_slack_ns,0.142506
rfix,synth_cells,50214
rfix,timed_endpoints,26311
rfix,wire_length_um,2.91777e+06
rfix16,bench_cycles_per_record,256
rfix16,cell_area_um2,896858
rfix16,core_area_um2,2.30916e+06
rfix16,die_area_um2,2.3769e+06
rfix16,excepted_endpoints,11686
rfix16,exceptions,13
rfix16,hold_slack_ns,0.029862
rfix16,max_delays_ns,58.333
rfix16,period_ns,8.333
rfix16,power_mw,50.8682
rfix16,setup_slack_ns,0.282031
rfix16,synth_cells,54352
rfix16,timed_endpoints,28044
rfix16,wire_length_um,3.37022e+06
rfix16_eco1,bench_cycles_per_record,256
rfix16_eco1,cell_area_um2,896858
rfix16_eco1,core_area_um2,2.30916e+06
rfix16_eco1,die_area_um2,2.3769e+06
rfix16_eco1,excepted_endpoints,11686
rfix16_eco1,exceptions,13
rfix16_eco1,hold_slack_ns,0.029862
rfix16_eco1,max_delays_ns,58.333
rfix16_eco1,period_ns,8.333
rfix16_eco1,power_mw,49.6328
rfix16_eco1,setup_slack_ns,0.282031
rfix16_eco1,synth_cells,54347
rfix16_eco1,timed_endpoints,28044
rfix16_eco1,wire_length_um,3.3703e+06
rfix_eco1,bench_cycles_per_record,384
rfix_eco1,cell_area_um2,801373
rfix_eco1,core_area_um2,2.10247e+06
rfix_eco1,die_area_um2,2.16713e+06
rfix_eco1,excepted_endpoints,10992
rfix_eco1,exceptions,13
rfix_eco1,hold_slack_ns,0.041242
rfix_eco1,max_delays_ns,58.333
rfix_eco1,period_ns,8.333
rfix_eco1,power_mw,40.3565
rfix_eco1,setup_slack_ns,0.142506
rfix_eco1,synth_cells,50209
rfix_eco1,timed_endpoints,26311
rfix_eco1,wire_length_um,2.91782e+06
