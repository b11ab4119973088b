name,figure,value
espanola_dcc,bench_event_cycles,316
espanola_dcc,bench_shift_end_ns,35352
espanola_dcc,bench_shift_start_ns,17268
espanola_dcc,bench_traffic_end_ns,1.57576e+06
espanola_dcc,bench_traffic_start_ns,1.27559e+06
espanola_dcc,cell_area_um2,631649
espanola_dcc,core_area_um2,4.105e+06
espanola_dcc,die_area_um2,7.57262e+06
espanola_dcc,excepted_endpoints,11466
espanola_dcc,exceptions,28
espanola_dcc,hold_slack_ns,0.128988
espanola_dcc,max_delays_ns,39.94
espanola_dcc,multicycles,1
espanola_dcc,period_ns,9.98
espanola_dcc,power_mw,37.9731
espanola_dcc,setup_slack_ns,0.036432
espanola_dcc,synth_cells,23018
espanola_dcc,timed_endpoints,44093
espanola_dcc,wire_length_um,2.45108e+06
