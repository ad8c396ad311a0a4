name,figure,value
rro_lane,bench_latency_cycles,24
rro_lane,bench_records_per_cycle,1
rro_lane,cell_area_um2,4280.8
rro_lane,core_area_um2,5393.43
rro_lane,die_area_um2,5715.36
rro_lane,excepted_endpoints,0
rro_lane,exceptions,4
rro_lane,hold_slack_ns,0.012165
rro_lane,period_ns,0.952
rro_lane,power_mw,2.24694
rro_lane,setup_slack_ns,0.026094
rro_lane,synth_cells,28744
rro_lane,timed_endpoints,17646
rro_lane,wire_length_um,209620
rro_top,bench_latency_cycles,24
rro_top,bench_records_per_cycle,1
rro_top,cell_area_um2,17411.6
rro_top,core_area_um2,119925
rro_top,die_area_um2,121447
rro_top,excepted_endpoints,94
rro_top,exceptions,7
rro_top,hold_slack_ns,0.004338
rro_top,max_delays_ns,3.808
rro_top,period_ns,0.952
rro_top,power_mw,146.259
rro_top,setup_slack_ns,0.054846
rro_top,synth_cells,80879
rro_top,timed_endpoints,107203
rro_top,wire_length_um,1.44353e+06
