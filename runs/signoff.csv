name,figure,value
abalone_tra-base,bench_cycles,28931
abalone_tra-base,bench_data_set_period_cycles,2063
abalone_tra-base,bench_full_drop_latency_linear,1088
abalone_tra-base,bench_full_drop_latency_random,965
abalone_tra-base,bench_full_drop_latency_zero,1256
abalone_tra-base,bench_missed_mark_latency,22
abalone_tra-base,bench_pairs_per_kcycle,1875
abalone_tra-base,cell_area_um2,2.1891e+06
abalone_tra-base,core_area_um2,5.43166e+06
abalone_tra-base,die_area_um2,5.53442e+06
abalone_tra-base,die_aspect_ratio,1.39996
abalone_tra-base,excepted_endpoints,5980
abalone_tra-base,exceptions,16
abalone_tra-base,hold_slack_ns,0.047282
abalone_tra-base,max_delays_ns,8
abalone_tra-base,period_ns,8
abalone_tra-base,power_mw,71.8817
abalone_tra-base,setup_slack_ns,0.249155
abalone_tra-base,synth_cells,92718
abalone_tra-base,timed_endpoints,82436
abalone_tra-base,wire_length_um,8.64656e+06
abalone_tra-eco,bench_cycles,28931
abalone_tra-eco,bench_data_set_period_cycles,2063
abalone_tra-eco,bench_full_drop_latency_linear,1088
abalone_tra-eco,bench_full_drop_latency_random,965
abalone_tra-eco,bench_full_drop_latency_zero,1256
abalone_tra-eco,bench_missed_mark_latency,22
abalone_tra-eco,bench_pairs_per_kcycle,1875
abalone_tra-eco,cell_area_um2,2.191e+06
abalone_tra-eco,core_area_um2,5.43166e+06
abalone_tra-eco,die_area_um2,5.53442e+06
abalone_tra-eco,die_aspect_ratio,1.39996
abalone_tra-eco,eco_cells,189
abalone_tra-eco,excepted_endpoints,5980
abalone_tra-eco,exceptions,16
abalone_tra-eco,hold_slack_ns,0.04945
abalone_tra-eco,max_delays_ns,8
abalone_tra-eco,period_ns,8
abalone_tra-eco,power_mw,72.7586
abalone_tra-eco,setup_slack_ns,0.247947
abalone_tra-eco,synth_cells,132483
abalone_tra-eco,timed_endpoints,82436
abalone_tra-eco,wire_length_um,8.72593e+06
abalone_tra-eco-fix,bench_cycles,29161
abalone_tra-eco-fix,bench_data_set_period_cycles,2063
abalone_tra-eco-fix,bench_full_drop_latency_linear,1081
abalone_tra-eco-fix,bench_full_drop_latency_random,963
abalone_tra-eco-fix,bench_full_drop_latency_zero,1224
abalone_tra-eco-fix,bench_least_gap_full_drop,2157
abalone_tra-eco-fix,bench_missed_mark_latency,21
abalone_tra-eco-fix,bench_pairs_per_kcycle,1875
abalone_tra-eco-fix,cell_area_um2,2.24097e+06
abalone_tra-eco-fix,core_area_um2,5.43166e+06
abalone_tra-eco-fix,die_area_um2,5.53442e+06
abalone_tra-eco-fix,die_aspect_ratio,1.39996
abalone_tra-eco-fix,eco_cells,195
abalone_tra-eco-fix,excepted_endpoints,6142
abalone_tra-eco-fix,exceptions,16
abalone_tra-eco-fix,hold_slack_ns,0.063739
abalone_tra-eco-fix,max_delays_ns,8
abalone_tra-eco-fix,period_ns,8
abalone_tra-eco-fix,power_mw,72.3161
abalone_tra-eco-fix,setup_slack_ns,0.219799
abalone_tra-eco-fix,synth_cells,134282
abalone_tra-eco-fix,timed_endpoints,84916
abalone_tra-eco-fix,wire_length_um,8.72345e+06
abalone_tra-fix,bench_cycles,29161
abalone_tra-fix,bench_data_set_period_cycles,2063
abalone_tra-fix,bench_full_drop_latency_linear,1081
abalone_tra-fix,bench_full_drop_latency_random,963
abalone_tra-fix,bench_full_drop_latency_zero,1224
abalone_tra-fix,bench_least_gap_full_drop,2157
abalone_tra-fix,bench_missed_mark_latency,21
abalone_tra-fix,bench_pairs_per_kcycle,1875
abalone_tra-fix,cell_area_um2,2.23918e+06
abalone_tra-fix,core_area_um2,5.43166e+06
abalone_tra-fix,die_area_um2,5.53442e+06
abalone_tra-fix,die_aspect_ratio,1.39996
abalone_tra-fix,excepted_endpoints,6142
abalone_tra-fix,exceptions,16
abalone_tra-fix,hold_slack_ns,0.063739
abalone_tra-fix,max_delays_ns,8
abalone_tra-fix,period_ns,8
abalone_tra-fix,power_mw,71.546
abalone_tra-fix,setup_slack_ns,0.217443
abalone_tra-fix,synth_cells,94199
abalone_tra-fix,timed_endpoints,84916
abalone_tra-fix,wire_length_um,8.65107e+06
abalone_tra_e6,bench_cycles,29161
abalone_tra_e6,bench_data_set_period_cycles,2063
abalone_tra_e6,bench_full_drop_latency_linear,354
abalone_tra_e6,bench_full_drop_latency_random,327
abalone_tra_e6,bench_full_drop_latency_zero,449
abalone_tra_e6,bench_least_gap_full_drop,1410
abalone_tra_e6,bench_missed_mark_latency,21
abalone_tra_e6,bench_pairs_per_kcycle,1875
abalone_tra_e6,cell_area_um2,3.3205e+06
abalone_tra_e6,core_area_um2,6.91858e+06
abalone_tra_e6,die_area_um2,7.03449e+06
abalone_tra_e6,die_aspect_ratio,1.40004
abalone_tra_e6,excepted_endpoints,6400
abalone_tra_e6,exceptions,16
abalone_tra_e6,hold_slack_ns,0.060247
abalone_tra_e6,max_delays_ns,8
abalone_tra_e6,period_ns,8
abalone_tra_e6,power_mw,71.7393
abalone_tra_e6,setup_slack_ns,0.063142
abalone_tra_e6,synth_cells,159766
abalone_tra_e6,timed_endpoints,109412
abalone_tra_e6,wire_length_um,1.43289e+07
