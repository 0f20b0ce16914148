name,figure,value
mdet-base,bench_cycles_per_subcarrier,32
mdet-base,bench_latency_cycles,122
mdet-base,cell_area_um2,7679.43
mdet-base,core_area_um2,24465.8
mdet-base,die_area_um2,25875.5
mdet-base,excepted_endpoints,648
mdet-base,exceptions,17
mdet-base,hold_slack_ns,0.00907
mdet-base,max_delays_ns,5.943
mdet-base,period_ns,0.943
mdet-base,power_mw,112.59
mdet-base,setup_slack_ns,0.06483
mdet-base,synth_cells,41306
mdet-base,timed_endpoints,42256
mdet-base,wire_length_um,388703
