name,figure,value
aude_pct,bench_cycles_per_output,3
aude_pct,bench_dump_to_steering_cycles,192
aude_pct,bench_elastic_slips,0
aude_pct,bench_lane_to_core_max_ps,33082
aude_pct,bench_lane_to_core_min_ps,27717
aude_pct,cell_area_um2,1.7615e+06
aude_pct,core_area_um2,4.2487e+06
aude_pct,die_area_um2,4.37774e+06
aude_pct,excepted_endpoints,23502
aude_pct,exceptions,13
aude_pct,hold_slack_ns,0.051687
aude_pct,lane_to_core_spread_ps,8216
aude_pct,max_delays_ns,6
aude_pct,period_ns,8.333
aude_pct,power_mw,88.1734
aude_pct,setup_slack_ns,0.11214
aude_pct,synth_cells,231829
aude_pct,timed_endpoints,65004
aude_pct,wire_length_um,5.80253e+06
aude_pct_eco,bench_cycles_per_output,3
aude_pct_eco,bench_dump_to_steering_cycles,192
aude_pct_eco,bench_elastic_slips,0
aude_pct_eco,bench_lane_to_core_max_ps,33082
aude_pct_eco,bench_lane_to_core_min_ps,27717
aude_pct_eco,cell_area_um2,1.77766e+06
aude_pct_eco,core_area_um2,4.2487e+06
aude_pct_eco,die_area_um2,4.37774e+06
aude_pct_eco,excepted_endpoints,23522
aude_pct_eco,exceptions,13
aude_pct_eco,hold_slack_ns,0.053905
aude_pct_eco,lane_to_core_spread_ps,8216
aude_pct_eco,max_delays_ns,6
aude_pct_eco,period_ns,8.333
aude_pct_eco,power_mw,88.6681
aude_pct_eco,setup_slack_ns,0.114106
aude_pct_eco,synth_cells,231094
aude_pct_eco,timed_endpoints,65064
aude_pct_eco,wire_length_um,5.95298e+06
