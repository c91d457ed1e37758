name,figure,value
segment_fitter,bench_bank_fill_latency_mean_cycles,11960.1
segment_fitter,bench_bank_fill_latency_worst_cycles,16420
segment_fitter,bench_bist_end_ns,318476
segment_fitter,bench_bist_start_ns,94949.3
segment_fitter,bench_cycles,23728
segment_fitter,bench_cycles_per_candidate,63.47
segment_fitter,bench_virus_end_ns,165619
segment_fitter,bench_virus_latency_mean_cycles,4121.2
segment_fitter,bench_virus_latency_worst_cycles,8027
segment_fitter,bench_virus_passes_per_candidate,4
segment_fitter,bench_virus_sign_flip_share,1
segment_fitter,bench_virus_start_ns,115304
segment_fitter,cell_area_um2,900140
segment_fitter,core_area_um2,3.05024e+06
segment_fitter,die_area_um2,3.12559e+06
segment_fitter,excepted_endpoints,244
segment_fitter,exceptions,17
segment_fitter,hold_slack_ns,0.044434
segment_fitter,max_delays_ns,7.142
segment_fitter,period_ns,7.142
segment_fitter,power_mw,58.1443
segment_fitter,setup_slack_ns,0.509667
segment_fitter,synth_cells,54798
segment_fitter,timed_endpoints,51689
segment_fitter,wire_length_um,3.78175e+06
segment_fitter_160,bench_bank_fill_latency_mean_cycles,11947.6
segment_fitter_160,bench_bank_fill_latency_worst_cycles,16388
segment_fitter_160,bench_bist_end_ns,290422
segment_fitter_160,bench_bist_start_ns,94496.9
segment_fitter_160,bench_cycles,26185
segment_fitter_160,bench_cycles_per_candidate,63.86
segment_fitter_160,bench_virus_end_ns,158241
segment_fitter_160,bench_virus_latency_mean_cycles,4103.1
segment_fitter_160,bench_virus_latency_worst_cycles,8027
segment_fitter_160,bench_virus_passes_per_candidate,4
segment_fitter_160,bench_virus_sign_flip_share,1
segment_fitter_160,bench_virus_start_ns,113941
segment_fitter_160,cell_area_um2,900519
segment_fitter_160,core_area_um2,3.05024e+06
segment_fitter_160,die_area_um2,3.12559e+06
segment_fitter_160,excepted_endpoints,228
segment_fitter_160,exceptions,17
segment_fitter_160,hold_slack_ns,0.07765
segment_fitter_160,max_delays_ns,6.25
segment_fitter_160,period_ns,6.25
segment_fitter_160,power_mw,66.2164
segment_fitter_160,setup_slack_ns,0.005158
segment_fitter_160,synth_cells,53965
segment_fitter_160,timed_endpoints,51945
segment_fitter_160,wire_length_um,3.95806e+06
segment_fitter_compact,bench_bank_fill_latency_mean_cycles,11960.5
segment_fitter_compact,bench_bank_fill_latency_worst_cycles,16421
segment_fitter_compact,bench_bist_end_ns,318534
segment_fitter_compact,bench_bist_start_ns,94949.3
segment_fitter_compact,bench_cycles,23953
segment_fitter_compact,bench_cycles_per_candidate,63.48
segment_fitter_compact,bench_virus_end_ns,165634
segment_fitter_compact,bench_virus_latency_mean_cycles,4123
segment_fitter_compact,bench_virus_latency_worst_cycles,8028
segment_fitter_compact,bench_virus_passes_per_candidate,4
segment_fitter_compact,bench_virus_sign_flip_share,1
segment_fitter_compact,bench_virus_start_ns,115311
segment_fitter_compact,cell_area_um2,923680
segment_fitter_compact,core_area_um2,2.48905e+06
segment_fitter_compact,die_area_um2,2.55716e+06
segment_fitter_compact,excepted_endpoints,228
segment_fitter_compact,exceptions,17
segment_fitter_compact,hold_slack_ns,0.01883
segment_fitter_compact,max_delays_ns,7.142
segment_fitter_compact,period_ns,7.142
segment_fitter_compact,power_mw,58.0366
segment_fitter_compact,setup_slack_ns,0.277804
segment_fitter_compact,synth_cells,54921
segment_fitter_compact,timed_endpoints,51945
segment_fitter_compact,wire_length_um,3.64155e+06
segment_fitter_compact_eco,bench_bank_fill_latency_mean_cycles,11960.5
segment_fitter_compact_eco,bench_bank_fill_latency_worst_cycles,16421
segment_fitter_compact_eco,bench_bist_end_ns,318534
segment_fitter_compact_eco,bench_bist_start_ns,94949.3
segment_fitter_compact_eco,bench_cycles,23953
segment_fitter_compact_eco,bench_cycles_per_candidate,63.48
segment_fitter_compact_eco,bench_virus_end_ns,165634
segment_fitter_compact_eco,bench_virus_latency_mean_cycles,4123
segment_fitter_compact_eco,bench_virus_latency_worst_cycles,8028
segment_fitter_compact_eco,bench_virus_passes_per_candidate,4
segment_fitter_compact_eco,bench_virus_sign_flip_share,1
segment_fitter_compact_eco,bench_virus_start_ns,115311
segment_fitter_compact_eco,cell_area_um2,923680
segment_fitter_compact_eco,core_area_um2,2.48905e+06
segment_fitter_compact_eco,die_area_um2,2.55716e+06
segment_fitter_compact_eco,excepted_endpoints,228
segment_fitter_compact_eco,exceptions,17
segment_fitter_compact_eco,hold_slack_ns,0.01883
segment_fitter_compact_eco,max_delays_ns,7.142
segment_fitter_compact_eco,period_ns,7.142
segment_fitter_compact_eco,power_mw,58.0381
segment_fitter_compact_eco,setup_slack_ns,0.277809
segment_fitter_compact_eco,synth_cells,55093
segment_fitter_compact_eco,timed_endpoints,51945
segment_fitter_compact_eco,wire_length_um,3.64413e+06
segment_fitter_compact_repair,bench_bank_fill_latency_mean_cycles,11960.5
segment_fitter_compact_repair,bench_bank_fill_latency_worst_cycles,16421
segment_fitter_compact_repair,bench_bist_end_ns,318534
segment_fitter_compact_repair,bench_bist_start_ns,94949.3
segment_fitter_compact_repair,bench_cycles,23953
segment_fitter_compact_repair,bench_cycles_per_candidate,63.48
segment_fitter_compact_repair,bench_virus_end_ns,165634
segment_fitter_compact_repair,bench_virus_latency_mean_cycles,4123
segment_fitter_compact_repair,bench_virus_latency_worst_cycles,8028
segment_fitter_compact_repair,bench_virus_passes_per_candidate,4
segment_fitter_compact_repair,bench_virus_sign_flip_share,1
segment_fitter_compact_repair,bench_virus_start_ns,115311
segment_fitter_compact_repair,cell_area_um2,918077
segment_fitter_compact_repair,core_area_um2,2.48905e+06
segment_fitter_compact_repair,die_area_um2,2.55716e+06
segment_fitter_compact_repair,excepted_endpoints,228
segment_fitter_compact_repair,exceptions,17
segment_fitter_compact_repair,hold_slack_ns,0.098944
segment_fitter_compact_repair,max_delays_ns,7.142
segment_fitter_compact_repair,period_ns,7.142
segment_fitter_compact_repair,power_mw,57.9894
segment_fitter_compact_repair,setup_slack_ns,0.105387
segment_fitter_compact_repair,synth_cells,55122
segment_fitter_compact_repair,timed_endpoints,51945
segment_fitter_compact_repair,wire_length_um,3.69923e+06
segment_fitter_eco,bench_bank_fill_latency_mean_cycles,11961.6
segment_fitter_eco,bench_bank_fill_latency_worst_cycles,16421
segment_fitter_eco,bench_bist_end_ns,318476
segment_fitter_eco,bench_bist_start_ns,94949.3
segment_fitter_eco,bench_cycles,23952
segment_fitter_eco,bench_cycles_per_candidate,63.48
segment_fitter_eco,bench_virus_end_ns,165634
segment_fitter_eco,bench_virus_latency_mean_cycles,4122.7
segment_fitter_eco,bench_virus_latency_worst_cycles,8029
segment_fitter_eco,bench_virus_passes_per_candidate,4
segment_fitter_eco,bench_virus_sign_flip_share,1
segment_fitter_eco,bench_virus_start_ns,115311
segment_fitter_eco,cell_area_um2,904627
segment_fitter_eco,core_area_um2,3.05024e+06
segment_fitter_eco,die_area_um2,3.12559e+06
segment_fitter_eco,excepted_endpoints,244
segment_fitter_eco,exceptions,17
segment_fitter_eco,hold_slack_ns,0.046213
segment_fitter_eco,max_delays_ns,7.142
segment_fitter_eco,period_ns,7.142
segment_fitter_eco,power_mw,58.4502
segment_fitter_eco,setup_slack_ns,0.26218
segment_fitter_eco,synth_cells,54921
segment_fitter_eco,timed_endpoints,51953
segment_fitter_eco,wire_length_um,3.83616e+06
segment_fitter_lp,bench_bank_fill_latency_mean_cycles,11960.5
segment_fitter_lp,bench_bank_fill_latency_worst_cycles,16421
segment_fitter_lp,bench_bist_end_ns,318534
segment_fitter_lp,bench_bist_start_ns,94949.3
segment_fitter_lp,bench_cycles,23953
segment_fitter_lp,bench_cycles_per_candidate,63.48
segment_fitter_lp,bench_virus_end_ns,165634
segment_fitter_lp,bench_virus_latency_mean_cycles,4123
segment_fitter_lp,bench_virus_latency_worst_cycles,8028
segment_fitter_lp,bench_virus_passes_per_candidate,4
segment_fitter_lp,bench_virus_sign_flip_share,1
segment_fitter_lp,bench_virus_start_ns,115311
segment_fitter_lp,cell_area_um2,917783
segment_fitter_lp,core_area_um2,2.48905e+06
segment_fitter_lp,die_area_um2,2.55716e+06
segment_fitter_lp,excepted_endpoints,228
segment_fitter_lp,exceptions,17
segment_fitter_lp,hold_slack_ns,0.049152
segment_fitter_lp,max_delays_ns,7.142
segment_fitter_lp,period_ns,7.142
segment_fitter_lp,power_mw,24.1207
segment_fitter_lp,setup_slack_ns,0.2055
segment_fitter_lp,synth_cells,52702
segment_fitter_lp,timed_endpoints,52341
segment_fitter_lp,wire_length_um,3.53397e+06
segment_fitter_lp_repair,bench_bank_fill_latency_mean_cycles,11960.5
segment_fitter_lp_repair,bench_bank_fill_latency_worst_cycles,16421
segment_fitter_lp_repair,bench_bist_end_ns,318534
segment_fitter_lp_repair,bench_bist_start_ns,94949.3
segment_fitter_lp_repair,bench_cycles,23953
segment_fitter_lp_repair,bench_cycles_per_candidate,63.48
segment_fitter_lp_repair,bench_virus_end_ns,165634
segment_fitter_lp_repair,bench_virus_latency_mean_cycles,4123
segment_fitter_lp_repair,bench_virus_latency_worst_cycles,8028
segment_fitter_lp_repair,bench_virus_passes_per_candidate,4
segment_fitter_lp_repair,bench_virus_sign_flip_share,1
segment_fitter_lp_repair,bench_virus_start_ns,115311
segment_fitter_lp_repair,cell_area_um2,911291
segment_fitter_lp_repair,core_area_um2,2.48905e+06
segment_fitter_lp_repair,die_area_um2,2.55716e+06
segment_fitter_lp_repair,excepted_endpoints,228
segment_fitter_lp_repair,exceptions,17
segment_fitter_lp_repair,hold_slack_ns,0.088939
segment_fitter_lp_repair,max_delays_ns,7.142
segment_fitter_lp_repair,period_ns,7.142
segment_fitter_lp_repair,power_mw,23.4546
segment_fitter_lp_repair,setup_slack_ns,0.174026
segment_fitter_lp_repair,synth_cells,52711
segment_fitter_lp_repair,timed_endpoints,52341
segment_fitter_lp_repair,wire_length_um,3.52944e+06
