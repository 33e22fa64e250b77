name,figure,value
rfix,bench_cycles_per_record,392
rfix,cell_area_um2,806169
rfix,core_area_um2,2.10247e+06
rfix,die_area_um2,2.16713e+06
rfix,excepted_endpoints,1024
rfix,exceptions,14
rfix,hold_slack_ns,0.027469
rfix,max_delays_ns,58.333
rfix,period_ns,8.333
rfix,power_mw,55.2071
rfix,setup_slack_ns,-0.604299
rfix,synth_cells,49749
rfix,timed_endpoints,20522
rfix,wire_length_um,3.21189e+06
