name,figure,value
abalone_tra-base,bench_cycles,28936
abalone_tra-base,bench_data_set_period_cycles,2064
abalone_tra-base,bench_full_drop_latency_linear,1114
abalone_tra-base,bench_full_drop_latency_random,993
abalone_tra-base,bench_full_drop_latency_zero,1254
abalone_tra-base,bench_missed_mark_latency,22
abalone_tra-base,bench_pairs_per_kcycle,1875
abalone_tra-base,cell_area_um2,2.08166e+06
abalone_tra-base,core_area_um2,5.43166e+06
abalone_tra-base,die_area_um2,5.53442e+06
abalone_tra-base,excepted_endpoints,5924
abalone_tra-base,exceptions,16
abalone_tra-base,hold_slack_ns,0.081188
abalone_tra-base,max_delays_ns,8
abalone_tra-base,period_ns,8
abalone_tra-base,power_mw,124.162
abalone_tra-base,setup_slack_ns,0.230775
abalone_tra-base,synth_cells,93381
abalone_tra-base,timed_endpoints,81822
abalone_tra-base,wire_length_um,8.25003e+06
