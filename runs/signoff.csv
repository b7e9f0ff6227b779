name,figure,value
agg_cluster,bench_batch_cycles,1045
agg_cluster,bench_batch_edges_per_cycle,1.96
agg_cluster,bench_cycles,1109
agg_cluster,bench_dual_last_pass_records_per_cycle,1.633
agg_cluster,bench_edges_per_cycle,16
agg_cluster,bench_flush_to_first_record_cycles,308
agg_cluster,bench_forecast_off_last_pass_records_per_cycle,0.727
agg_cluster,bench_forecast_off_middle_pass_records_per_cycle,0.471
agg_cluster,bench_intake_edges_per_cycle,16
agg_cluster,bench_last_pass_records_per_cycle,0.962
agg_cluster,bench_middle_pass_records_per_cycle,0.487
agg_cluster,bench_random_beats_edges_per_cycle,6.87
agg_cluster,bench_random_keys_edges_per_cycle,9.6
agg_cluster,bench_shared_byte_last_pass_records_per_cycle,0.97
agg_cluster,bench_single_last_pass_records_per_cycle,0.797
agg_cluster,bench_steady_end_ns,128.112
agg_cluster,bench_steady_start_ns,37.488
agg_cluster,bench_writeback_records_per_cycle,1.684
agg_cluster,cell_area_um2,11117.6
agg_cluster,core_area_um2,161224
agg_cluster,die_area_um2,162000
agg_cluster,excepted_endpoints,0
agg_cluster,exceptions,1
agg_cluster,hold_slack_ns,0.003537
agg_cluster,period_ns,0.943
agg_cluster,power_mw,268.782
agg_cluster,setup_slack_ns,0.00565
agg_cluster,synth_cells,48879
agg_cluster,timed_endpoints,55599
agg_cluster,wire_length_um,1.89494e+06
agg_tile,bench_batch_cycles,1045
agg_tile,bench_batch_edges_per_cycle,1.96
agg_tile,bench_cycles,1109
agg_tile,bench_dual_last_pass_records_per_cycle,1.633
agg_tile,bench_edges_per_cycle,16
agg_tile,bench_flush_to_first_record_cycles,308
agg_tile,bench_forecast_off_last_pass_records_per_cycle,0.727
agg_tile,bench_forecast_off_middle_pass_records_per_cycle,0.471
agg_tile,bench_intake_edges_per_cycle,16
agg_tile,bench_last_pass_records_per_cycle,0.962
agg_tile,bench_middle_pass_records_per_cycle,0.487
agg_tile,bench_random_beats_edges_per_cycle,6.87
agg_tile,bench_random_keys_edges_per_cycle,9.6
agg_tile,bench_shared_byte_last_pass_records_per_cycle,0.97
agg_tile,bench_single_last_pass_records_per_cycle,0.797
agg_tile,bench_steady_end_ns,128.112
agg_tile,bench_steady_start_ns,37.488
agg_tile,bench_writeback_records_per_cycle,1.684
agg_tile,cell_area_um2,5105.11
agg_tile,core_area_um2,9551.07
agg_tile,die_area_um2,9981.47
agg_tile,excepted_endpoints,0
agg_tile,exceptions,1
agg_tile,hold_slack_ns,0.0032
agg_tile,period_ns,0.943
agg_tile,power_mw,21.9338
agg_tile,setup_slack_ns,0.011745
agg_tile,synth_cells,25331
agg_tile,timed_endpoints,30857
agg_tile,wire_length_um,349767
