name,figure,value
qhe_engine,bench_events_per_cycle,8
qhe_engine,bench_long_frame_words_clean,10000
qhe_engine,bench_workload_end_ns,4656
qhe_engine,bench_workload_start_ns,448
qhe_engine,cell_area_um2,5233.65
qhe_engine,core_area_um2,292634
qhe_engine,die_area_um2,296956
qhe_engine,excepted_endpoints,2352
qhe_engine,exceptions,14
qhe_engine,hold_slack_ns,0.002592
qhe_engine,max_delays_ns,1
qhe_engine,period_ns,1
qhe_engine,power_mw,250.815
qhe_engine,setup_slack_ns,0.050438
qhe_engine,synth_cells,19186
qhe_engine,timed_endpoints,38316
qhe_engine,wire_length_um,475317
qhe_engine_eco,bench_events_per_cycle,8
qhe_engine_eco,bench_long_frame_words_clean,10000
qhe_engine_eco,bench_workload_end_ns,4656
qhe_engine_eco,bench_workload_start_ns,448
qhe_engine_eco,cell_area_um2,5233.72
qhe_engine_eco,core_area_um2,292634
qhe_engine_eco,die_area_um2,296956
qhe_engine_eco,eco_changed_share,3.55999e-05
qhe_engine_eco,excepted_endpoints,2352
qhe_engine_eco,exceptions,14
qhe_engine_eco,hold_slack_ns,0.003125
qhe_engine_eco,max_delays_ns,1
qhe_engine_eco,period_ns,1
qhe_engine_eco,power_mw,251.548
qhe_engine_eco,setup_slack_ns,0.04917
qhe_engine_eco,synth_cells,19186
qhe_engine_eco,timed_endpoints,38316
qhe_engine_eco,wire_length_um,475317
qhe_slice,bench_edge_update_cycles,524
qhe_slice,bench_events_per_cycle,1
qhe_slice,bench_scan_lanes,2
qhe_slice,cell_area_um2,6556.28
qhe_slice,core_area_um2,26015.4
qhe_slice,die_area_um2,27433.7
qhe_slice,edge_update_slack_cycles,11
qhe_slice,excepted_endpoints,0
qhe_slice,exceptions,2
qhe_slice,hold_slack_ns,0.011264
qhe_slice,period_ns,1
qhe_slice,power_mw,30.2661
qhe_slice,setup_slack_ns,0.032891
qhe_slice,synth_cells,42194
qhe_slice,timed_endpoints,24658
qhe_slice,wire_length_um,270793
qhe_slice_eco,bench_edge_update_cycles,524
qhe_slice_eco,bench_events_per_cycle,1
qhe_slice_eco,bench_scan_lanes,2
qhe_slice_eco,cell_area_um2,6556.28
qhe_slice_eco,core_area_um2,26015.4
qhe_slice_eco,die_area_um2,27433.7
qhe_slice_eco,eco_changed_share,0
qhe_slice_eco,edge_update_slack_cycles,11
qhe_slice_eco,excepted_endpoints,0
qhe_slice_eco,exceptions,2
qhe_slice_eco,hold_slack_ns,0.011486
qhe_slice_eco,period_ns,1
qhe_slice_eco,power_mw,30.3336
qhe_slice_eco,setup_slack_ns,0.025705
qhe_slice_eco,synth_cells,42194
qhe_slice_eco,timed_endpoints,24658
qhe_slice_eco,wire_length_um,270793
