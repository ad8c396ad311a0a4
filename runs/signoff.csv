name,figure,value
rro_lane,bench_latency_cycles,24
rro_lane,bench_records_per_cycle,1
rro_lane,cell_area_um2,4740.06
rro_lane,core_area_um2,6198.72
rro_lane,die_area_um2,6543.5
rro_lane,excepted_endpoints,0
rro_lane,exceptions,4
rro_lane,hold_slack_ns,0.012305
rro_lane,period_ns,0.952
rro_lane,power_mw,8.8429
rro_lane,setup_slack_ns,0.033124
rro_lane,synth_cells,31667
rro_lane,timed_endpoints,18854
rro_lane,wire_length_um,218595
rro_top,bench_latency_cycles,24
rro_top,bench_records_per_cycle,1
rro_top,cell_area_um2,15424.3
rro_top,core_area_um2,122521
rro_top,die_area_um2,124071
rro_top,excepted_endpoints,30
rro_top,exceptions,6
rro_top,hold_slack_ns,0.00305
rro_top,max_delays_ns,3.808
rro_top,period_ns,0.952
rro_top,power_mw,298.045
rro_top,setup_slack_ns,0.006222
rro_top,synth_cells,65862
rro_top,timed_endpoints,81131
rro_top,wire_length_um,1.3419e+06
