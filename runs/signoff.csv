name,figure,value
pds_pathmon,bench_cycles,13188
pds_pathmon,bench_events_per_kcycle,1584
pds_pathmon,bench_nack_latency_cycles,8
pds_pathmon,bench_slice_min_events_per_kcycle,392
pds_pathmon,bench_walk_under_load_cycles,75
pds_pathmon,cell_area_um2,1259.87
pds_pathmon,core_area_um2,5572.48
pds_pathmon,die_area_um2,5918.9
pds_pathmon,excepted_endpoints,0
pds_pathmon,exceptions,4
pds_pathmon,hold_slack_ns,0.002762
pds_pathmon,period_ns,1.176
pds_pathmon,power_mw,32.4579
pds_pathmon,setup_slack_ns,0.084385
pds_pathmon,synth_cells,9505
pds_pathmon,timed_endpoints,5764
pds_pathmon,wire_length_um,56834
pds_pathmon_final,bench_cycles,13301
pds_pathmon_final,bench_events_per_kcycle,1586
pds_pathmon_final,bench_nack_latency_cycles,9
pds_pathmon_final,bench_slice_min_events_per_kcycle,387
pds_pathmon_final,bench_trimmed_nack_latency_cycles,9
pds_pathmon_final,bench_walk_under_load_cycles,75
pds_pathmon_final,cell_area_um2,1243.57
pds_pathmon_final,core_area_um2,5572.48
pds_pathmon_final,die_area_um2,5918.9
pds_pathmon_final,excepted_endpoints,0
pds_pathmon_final,exceptions,4
pds_pathmon_final,hold_slack_ns,0.012974
pds_pathmon_final,period_ns,1.176
pds_pathmon_final,power_mw,32.5107
pds_pathmon_final,setup_slack_ns,0.036971
pds_pathmon_final,synth_cells,9548
pds_pathmon_final,timed_endpoints,5828
pds_pathmon_final,utilisation_of_free_core_pct,45.8311
pds_pathmon_final,wire_length_um,57245.8
pds_slice,bench_cycles,13188
pds_slice,bench_events_per_kcycle,1584
pds_slice,bench_nack_latency_cycles,8
pds_slice,bench_slice_min_events_per_kcycle,392
pds_slice,bench_walk_under_load_cycles,75
pds_slice,cell_area_um2,3268.59
pds_slice,core_area_um2,11722.4
pds_slice,die_area_um2,12194.8
pds_slice,excepted_endpoints,0
pds_slice,exceptions,4
pds_slice,hold_slack_ns,0.011249
pds_slice,period_ns,1.176
pds_slice,power_mw,47.1551
pds_slice,setup_slack_ns,0.009413
pds_slice,synth_cells,21302
pds_slice,timed_endpoints,15572
pds_slice,wire_length_um,152495
pds_slice_final,bench_cycles,13301
pds_slice_final,bench_events_per_kcycle,1586
pds_slice_final,bench_nack_latency_cycles,9
pds_slice_final,bench_slice_min_events_per_kcycle,387
pds_slice_final,bench_trimmed_nack_latency_cycles,9
pds_slice_final,bench_walk_under_load_cycles,75
pds_slice_final,cell_area_um2,3600.78
pds_slice_final,core_area_um2,11722.4
pds_slice_final,die_area_um2,12194.8
pds_slice_final,excepted_endpoints,0
pds_slice_final,exceptions,4
pds_slice_final,hold_slack_ns,0.005498
pds_slice_final,period_ns,1.176
pds_slice_final,power_mw,47.393
pds_slice_final,setup_slack_ns,0.001958
pds_slice_final,synth_cells,22845
pds_slice_final,timed_endpoints,18522
pds_slice_final,utilisation_of_free_core_pct,53.6231
pds_slice_final,wire_length_um,169695
pds_top,bench_cycles,13188
pds_top,bench_events_per_kcycle,1584
pds_top,bench_nack_latency_cycles,8
pds_top,bench_slice_min_events_per_kcycle,392
pds_top,bench_walk_under_load_cycles,75
pds_top,cell_area_um2,2847.74
pds_top,core_area_um2,120471
pds_top,die_area_um2,122067
pds_top,excepted_endpoints,400
pds_top,exceptions,17
pds_top,hold_slack_ns,0.004178
pds_top,max_delays_ns,7.352
pds_top,period_ns,1.176
pds_top,power_mw,225.018
pds_top,setup_slack_ns,0.041711
pds_top,synth_cells,12591
pds_top,timed_endpoints,17465
pds_top,wire_length_um,270061
pds_top_final,bench_cycles,13301
pds_top_final,bench_events_per_kcycle,1586
pds_top_final,bench_nack_latency_cycles,9
pds_top_final,bench_slice_min_events_per_kcycle,387
pds_top_final,bench_trimmed_nack_latency_cycles,9
pds_top_final,bench_walk_under_load_cycles,75
pds_top_final,cell_area_um2,2817
pds_top_final,core_area_um2,120471
pds_top_final,die_area_um2,122067
pds_top_final,excepted_endpoints,400
pds_top_final,exceptions,17
pds_top_final,hold_slack_ns,0.006534
pds_top_final,max_delays_ns,7.352
pds_top_final,period_ns,1.176
pds_top_final,power_mw,225.987
pds_top_final,setup_slack_ns,0.05502
pds_top_final,synth_cells,12660
pds_top_final,timed_endpoints,17465
pds_top_final,wire_length_um,264145
