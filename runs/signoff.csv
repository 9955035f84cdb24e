name,figure,value
biwa_cac,bench_first_word_cycles,14
biwa_cac,bench_last_word_cycles,522
biwa_cac,bench_loop_end_ns,164557
biwa_cac,bench_loop_start_ns,62107
biwa_cac,bench_window_cycles,1403
biwa_cac,cell_area_um2,645493
biwa_cac,core_area_um2,2.51323e+06
biwa_cac,die_area_um2,6.04785e+06
biwa_cac,excepted_endpoints,11066
biwa_cac,exceptions,23
biwa_cac,hold_slack_ns,0.066157
biwa_cac,max_delays_ns,57.299
biwa_cac,multicycles,6
biwa_cac,period_ns,7.299
biwa_cac,power_mw,95.8902
biwa_cac,setup_slack_ns,0
biwa_cac,synth_cells,27951
biwa_cac,timed_endpoints,41132
biwa_cac,wire_length_um,2.15655e+06
biwa_cac_150,bench_first_word_cycles,14
biwa_cac_150,bench_last_word_cycles,522
biwa_cac_150,bench_loop_end_ns,164544
biwa_cac_150,bench_loop_start_ns,62100
biwa_cac_150,bench_window_cycles,1536
biwa_cac_150,cell_area_um2,645493
biwa_cac_150,core_area_um2,2.51323e+06
biwa_cac_150,die_area_um2,6.04785e+06
biwa_cac_150,excepted_endpoints,11066
biwa_cac_150,exceptions,23
biwa_cac_150,hold_slack_ns,0.066157
biwa_cac_150,max_delays_ns,56.666
biwa_cac_150,multicycles,6
biwa_cac_150,period_ns,6.666
biwa_cac_150,power_mw,95.9319
biwa_cac_150,setup_slack_ns,0
biwa_cac_150,synth_cells,27951
biwa_cac_150,timed_endpoints,41132
biwa_cac_150,wire_length_um,2.15655e+06
