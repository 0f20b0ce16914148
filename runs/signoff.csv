name,figure,value
mdet-base,bench_cycles_per_subcarrier,32
mdet-base,bench_latency_cycles,126
mdet-base,cell_area_um2,13071
mdet-base,core_area_um2,35026.4
mdet-base,die_area_um2,36709.1
mdet-base,excepted_endpoints,644
mdet-base,exceptions,17
mdet-base,hold_slack_ns,0.008729
mdet-base,max_delays_ns,5.943
mdet-base,period_ns,0.943
mdet-base,power_mw,130.319
mdet-base,setup_slack_ns,0.026232
mdet-base,synth_cells,75336
mdet-base,timed_endpoints,67008
mdet-base,wire_length_um,670015
mdet-base-eco,bench_cycles_per_subcarrier,32
mdet-base-eco,bench_latency_cycles,126
mdet-base-eco,cell_area_um2,13071
mdet-base-eco,core_area_um2,35026.4
mdet-base-eco,die_area_um2,36709.1
mdet-base-eco,excepted_endpoints,652
mdet-base-eco,exceptions,17
mdet-base-eco,hold_slack_ns,0.008729
mdet-base-eco,max_delays_ns,5.943
mdet-base-eco,period_ns,0.943
mdet-base-eco,power_mw,130.319
mdet-base-eco,setup_slack_ns,0.026232
mdet-base-eco,synth_cells,75497
mdet-base-eco,timed_endpoints,67022
mdet-base-eco,wire_length_um,670272
mdet-drop,bench_cycles_per_subcarrier,32
mdet-drop,bench_latency_cycles,130
mdet-drop,cell_area_um2,13498
mdet-drop,core_area_um2,35026.4
mdet-drop,die_area_um2,36709.1
mdet-drop,excepted_endpoints,644
mdet-drop,exceptions,17
mdet-drop,hold_slack_ns,0.008942
mdet-drop,max_delays_ns,5.943
mdet-drop,period_ns,0.943
mdet-drop,power_mw,131.094
mdet-drop,setup_slack_ns,0.022464
mdet-drop,synth_cells,76741
mdet-drop,timed_endpoints,68456
mdet-drop,wire_length_um,700654
mdet-drop-eco,bench_cycles_per_subcarrier,32
mdet-drop-eco,bench_latency_cycles,130
mdet-drop-eco,cell_area_um2,13498
mdet-drop-eco,core_area_um2,35026.4
mdet-drop-eco,die_area_um2,36709.1
mdet-drop-eco,excepted_endpoints,652
mdet-drop-eco,exceptions,17
mdet-drop-eco,hold_slack_ns,0.008942
mdet-drop-eco,max_delays_ns,5.943
mdet-drop-eco,period_ns,0.943
mdet-drop-eco,power_mw,131.094
mdet-drop-eco,setup_slack_ns,0.022464
mdet-drop-eco,synth_cells,76740
mdet-drop-eco,timed_endpoints,68470
mdet-drop-eco,wire_length_um,700895
mdet1200-base,bench_cycles_per_subcarrier,32
mdet1200-base,bench_latency_cycles,126
mdet1200-base,cell_area_um2,13150.9
mdet1200-base,core_area_um2,35026.4
mdet1200-base,die_area_um2,36709.1
mdet1200-base,excepted_endpoints,652
mdet1200-base,exceptions,17
mdet1200-base,hold_slack_ns,0.00746
mdet1200-base,max_delays_ns,5.833
mdet1200-base,period_ns,0.833
mdet1200-base,power_mw,147.55
mdet1200-base,setup_slack_ns,0.012061
mdet1200-base,synth_cells,75344
mdet1200-base,timed_endpoints,67028
mdet1200-base,wire_length_um,689177
mdet1200-drop,bench_cycles_per_subcarrier,32
mdet1200-drop,bench_latency_cycles,130
mdet1200-drop,cell_area_um2,13701.3
mdet1200-drop,core_area_um2,35026.4
mdet1200-drop,die_area_um2,36709.1
mdet1200-drop,excepted_endpoints,652
mdet1200-drop,exceptions,17
mdet1200-drop,hold_slack_ns,0.009869
mdet1200-drop,max_delays_ns,5.833
mdet1200-drop,period_ns,0.833
mdet1200-drop,power_mw,148.57
mdet1200-drop,setup_slack_ns,0.009395
mdet1200-drop,synth_cells,77184
mdet1200-drop,timed_endpoints,68476
mdet1200-drop,wire_length_um,706127
