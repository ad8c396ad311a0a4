name,figure,value
rro_lane,bench_latency_cycles,24
rro_lane,bench_move_rate_tid3_w1_lost199,1
rro_lane,bench_move_rate_tids8_w1_gap8,1
rro_lane,bench_move_rate_tids8_w1_lost599,1
rro_lane,bench_move_rate_tids8_w1_lost99,1
rro_lane,bench_move_rate_tids8_w512_lost64,1
rro_lane,bench_move_rate_w1_gap2,1
rro_lane,bench_move_rate_w1_gap8,1
rro_lane,bench_move_rate_w1_lost15,1
rro_lane,bench_move_rate_w512_lost47,1
rro_lane,bench_move_rate_w512_lost64,1
rro_lane,bench_move_rate_w512_moved,1
rro_lane,bench_move_rate_w64_moved,1
rro_lane,bench_records_per_cycle,1
rro_lane,cell_area_um2,5538.37
rro_lane,core_area_um2,7162.86
rro_lane,die_area_um2,7536.11
rro_lane,excepted_endpoints,0
rro_lane,exceptions,4
rro_lane,hold_slack_ns,0.013846
rro_lane,period_ns,0.952
rro_lane,power_mw,3.17281
rro_lane,setup_slack_ns,0.004538
rro_lane,synth_cells,35828
rro_lane,timed_endpoints,21738
rro_lane,wire_length_um,261269
rro_top,bench_latency_cycles,24
rro_top,bench_move_rate_tid3_w1_lost199,1
rro_top,bench_move_rate_tids8_w1_gap8,1
rro_top,bench_move_rate_tids8_w1_lost599,1
rro_top,bench_move_rate_tids8_w1_lost99,1
rro_top,bench_move_rate_tids8_w512_lost64,1
rro_top,bench_move_rate_w1_gap2,1
rro_top,bench_move_rate_w1_gap8,1
rro_top,bench_move_rate_w1_lost15,1
rro_top,bench_move_rate_w512_lost47,1
rro_top,bench_move_rate_w512_lost64,1
rro_top,bench_move_rate_w512_moved,1
rro_top,bench_move_rate_w64_moved,1
rro_top,bench_records_per_cycle,1
rro_top,cell_area_um2,17695
rro_top,core_area_um2,121257
rro_top,die_area_um2,122787
rro_top,excepted_endpoints,86
rro_top,exceptions,7
rro_top,hold_slack_ns,0.005446
rro_top,max_delays_ns,3.808
rro_top,period_ns,0.952
rro_top,power_mw,153.793
rro_top,setup_slack_ns,0.027422
rro_top,synth_cells,80965
rro_top,timed_endpoints,108723
rro_top,wire_length_um,1.54358e+06
