name,figure,value
mdet-base,bench_cycles_per_subcarrier,32
mdet-base,bench_latency_cycles,122
mdet-base,cell_area_um2,7647.88
mdet-base,core_area_um2,24465.8
mdet-base,die_area_um2,25875.5
mdet-base,excepted_endpoints,644
mdet-base,exceptions,17
mdet-base,hold_slack_ns,0.007046
mdet-base,max_delays_ns,5.943
mdet-base,period_ns,0.943
mdet-base,power_mw,112.287
mdet-base,setup_slack_ns,0.030452
mdet-base,synth_cells,41474
mdet-base,timed_endpoints,42268
mdet-base,wire_length_um,386006
