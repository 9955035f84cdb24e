name,figure,value
biwa_cac,bench_first_word_cycles,14
biwa_cac,bench_last_word_cycles,522
biwa_cac,bench_loop_end_ns,164557
biwa_cac,bench_loop_start_ns,62107
biwa_cac,bench_window_cycles,1403
biwa_cac,cell_area_um2,633371
biwa_cac,core_area_um2,2.51285e+06
biwa_cac,die_area_um2,6.0463e+06
biwa_cac,excepted_endpoints,613
biwa_cac,exceptions,17
biwa_cac,hold_slack_ns,0.118705
biwa_cac,max_delays_ns,57.299
biwa_cac,multicycles,6
biwa_cac,period_ns,7.299
biwa_cac,power_mw,113.497
biwa_cac,setup_slack_ns,0
biwa_cac,synth_cells,26561
biwa_cac,timed_endpoints,24802
biwa_cac,wire_length_um,2.08716e+06
