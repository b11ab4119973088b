name,figure,value
espanola_dcc,bench_event_cycles,316
espanola_dcc,bench_mbist_end_ns,1.26516e+06
espanola_dcc,bench_mbist_start_ns,550385
espanola_dcc,bench_shift_end_ns,35407
espanola_dcc,bench_shift_start_ns,17297
espanola_dcc,bench_traffic_end_ns,1.57576e+06
espanola_dcc,bench_traffic_start_ns,1.27559e+06
espanola_dcc,cell_area_um2,708222
espanola_dcc,core_area_um2,4.25985e+06
espanola_dcc,die_area_um2,7.78276e+06
espanola_dcc,excepted_endpoints,13312
espanola_dcc,exceptions,30
espanola_dcc,hold_slack_ns,0.128227
espanola_dcc,max_delays_ns,139.94
espanola_dcc,multicycles,1
espanola_dcc,period_ns,9.98
espanola_dcc,power_mw,38.6867
espanola_dcc,setup_slack_ns,0.609674
espanola_dcc,synth_cells,26992
espanola_dcc,timed_endpoints,48615
espanola_dcc,wire_length_um,3.199e+06
espanola_dcc_110,bench_event_cycles,316
espanola_dcc_110,bench_mbist_end_ns,1.20008e+06
espanola_dcc_110,bench_mbist_start_ns,550332
espanola_dcc_110,bench_shift_end_ns,35416
espanola_dcc_110,bench_shift_start_ns,17306
espanola_dcc_110,bench_traffic_end_ns,1.57576e+06
espanola_dcc_110,bench_traffic_start_ns,1.27559e+06
espanola_dcc_110,cell_area_um2,708222
espanola_dcc_110,core_area_um2,4.25985e+06
espanola_dcc_110,die_area_um2,7.78276e+06
espanola_dcc_110,excepted_endpoints,13312
espanola_dcc_110,exceptions,30
espanola_dcc_110,hold_slack_ns,0.128227
espanola_dcc_110,max_delays_ns,137.216
espanola_dcc_110,multicycles,1
espanola_dcc_110,period_ns,9.072
espanola_dcc_110,power_mw,41.4213
espanola_dcc_110,setup_slack_ns,0.42475
espanola_dcc_110,synth_cells,26992
espanola_dcc_110,timed_endpoints,48615
espanola_dcc_110,wire_length_um,3.199e+06
