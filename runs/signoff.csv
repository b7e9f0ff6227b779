name,figure,value
agg_cluster,bench_batch_cycles,1044
agg_cluster,bench_batch_edges_per_cycle,1.962
agg_cluster,bench_cycles,1108
agg_cluster,bench_dual_last_pass_records_per_cycle,1.624
agg_cluster,bench_edges_per_cycle,16
agg_cluster,bench_flush_to_first_record_cycles,308
agg_cluster,bench_forecast_off_last_pass_records_per_cycle,0.727
agg_cluster,bench_forecast_off_middle_pass_records_per_cycle,0.471
agg_cluster,bench_intake_edges_per_cycle,16
agg_cluster,bench_last_pass_records_per_cycle,0.928
agg_cluster,bench_middle_pass_records_per_cycle,0.487
agg_cluster,bench_random_beats_edges_per_cycle,6.87
agg_cluster,bench_random_keys_edges_per_cycle,9.6
agg_cluster,bench_single_last_pass_records_per_cycle,0.793
agg_cluster,bench_steady_end_ns,128.112
agg_cluster,bench_steady_start_ns,37.488
agg_cluster,bench_writeback_records_per_cycle,1.687
agg_cluster,cell_area_um2,10587.4
agg_cluster,core_area_um2,161224
agg_cluster,die_area_um2,162000
agg_cluster,excepted_endpoints,0
agg_cluster,exceptions,2
agg_cluster,hold_slack_ns,0.001058
agg_cluster,period_ns,0.943
agg_cluster,power_mw,145.58
agg_cluster,setup_slack_ns,0.005044
agg_cluster,synth_cells,46922
agg_cluster,timed_endpoints,44510
agg_cluster,wire_length_um,1.82353e+06
agg_tile,bench_batch_cycles,1044
agg_tile,bench_batch_edges_per_cycle,1.962
agg_tile,bench_cycles,1108
agg_tile,bench_dual_last_pass_records_per_cycle,1.624
agg_tile,bench_edges_per_cycle,16
agg_tile,bench_flush_to_first_record_cycles,308
agg_tile,bench_forecast_off_last_pass_records_per_cycle,0.727
agg_tile,bench_forecast_off_middle_pass_records_per_cycle,0.471
agg_tile,bench_intake_edges_per_cycle,16
agg_tile,bench_last_pass_records_per_cycle,0.928
agg_tile,bench_middle_pass_records_per_cycle,0.487
agg_tile,bench_random_beats_edges_per_cycle,6.87
agg_tile,bench_random_keys_edges_per_cycle,9.6
agg_tile,bench_single_last_pass_records_per_cycle,0.793
agg_tile,bench_steady_end_ns,128.112
agg_tile,bench_steady_start_ns,37.488
agg_tile,bench_writeback_records_per_cycle,1.687
agg_tile,cell_area_um2,5105.95
agg_tile,core_area_um2,9551.07
agg_tile,die_area_um2,9981.47
agg_tile,excepted_endpoints,0
agg_tile,exceptions,2
agg_tile,hold_slack_ns,0.008875
agg_tile,period_ns,0.943
agg_tile,power_mw,9.40273
agg_tile,setup_slack_ns,0.005233
agg_tile,synth_cells,25331
agg_tile,timed_endpoints,24756
agg_tile,wire_length_um,349360
