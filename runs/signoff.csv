name,figure,value
biwa_cac,bench_first_word_cycles,14
biwa_cac,bench_last_word_cycles,522
biwa_cac,bench_loop_end_ns,164557
biwa_cac,bench_loop_start_ns,62107
biwa_cac,bench_window_cycles,1403
biwa_cac,cell_area_um2,637575
biwa_cac,core_area_um2,2.51323e+06
biwa_cac,die_area_um2,6.04785e+06
biwa_cac,excepted_endpoints,615
biwa_cac,exceptions,17
biwa_cac,hold_slack_ns,0.111675
biwa_cac,max_delays_ns,57.299
biwa_cac,multicycles,6
biwa_cac,period_ns,7.299
biwa_cac,power_mw,113
biwa_cac,setup_slack_ns,0
biwa_cac,synth_cells,26551
biwa_cac,timed_endpoints,24808
biwa_cac,wire_length_um,2.07306e+06
