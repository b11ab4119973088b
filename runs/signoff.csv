name,figure,value
espanola_dcc,bench_event_cycles,316
espanola_dcc,bench_shift_end_ns,19254
espanola_dcc,bench_shift_start_ns,1171
espanola_dcc,bench_traffic_end_ns,1.57576e+06
espanola_dcc,bench_traffic_start_ns,1.27559e+06
espanola_dcc,cell_area_um2,620020
espanola_dcc,core_area_um2,4.15145e+06
espanola_dcc,die_area_um2,7.63616e+06
espanola_dcc,excepted_endpoints,10706
espanola_dcc,exceptions,28
espanola_dcc,hold_slack_ns,-1.42449
espanola_dcc,max_delays_ns,39.94
espanola_dcc,multicycles,3
espanola_dcc,period_ns,9.98
espanola_dcc,power_mw,53.4534
espanola_dcc,setup_slack_ns,-4.19032
espanola_dcc,synth_cells,26147
espanola_dcc,timed_endpoints,43184
espanola_dcc,wire_length_um,2.54768e+06
