name,figure,value
bowfell_dsk,bench_cycles,5681
bowfell_dsk,bench_latency_cycles,12
bowfell_dsk,bench_output_gaps,0
bowfell_dsk,bench_output_gbps,425
bowfell_dsk,cell_area_um2,2280.08
bowfell_dsk,core_area_um2,67053.4
bowfell_dsk,die_area_um2,68912.5
bowfell_dsk,excepted_endpoints,316
bowfell_dsk,exceptions,20
bowfell_dsk,hold_slack_ns,0.008539
bowfell_dsk,max_delays_ns,0.941
bowfell_dsk,period_ns,0.941
bowfell_dsk,power_mw,125.435
bowfell_dsk,setup_slack_ns,0.082972
bowfell_dsk,synth_cells,9963
bowfell_dsk,timed_endpoints,18506
bowfell_dsk,wire_length_um,125062
bowfell_dsk_1v2,bench_counters_cycles,467877
bowfell_dsk_1v2,bench_counters_lane_errors_past_255,16
bowfell_dsk_1v2,bench_counters_lock_losses_past_255,0
bowfell_dsk_1v2,bench_counters_markers_past_255,8
bowfell_dsk_1v2,bench_counters_misses_past_255,8
bowfell_dsk_1v2,bench_cycles,5681
bowfell_dsk_1v2,bench_latency_cycles,12
bowfell_dsk_1v2,bench_no_fit_fires,0
bowfell_dsk_1v2,bench_no_fit_grace_markers,7
bowfell_dsk_1v2,bench_no_fit_losses,0
bowfell_dsk_1v2,bench_no_fit_misphase,0
bowfell_dsk_1v2,bench_no_fit_model_losses,0
bowfell_dsk_1v2,bench_no_fit_rounds_to_settle,5
bowfell_dsk_1v2,bench_no_fit_valid_falls,0
bowfell_dsk_1v2,bench_output_gaps,0
bowfell_dsk_1v2,bench_output_gbps,425
bowfell_dsk_1v2,bench_parity_errors_clean,0
bowfell_dsk_1v2,bench_parity_errors_counted,64
bowfell_dsk_1v2,bench_parity_errors_injected,64
bowfell_dsk_1v2,bench_parity_latency_cycles,12
bowfell_dsk_1v2,bench_parity_output_gaps,0
bowfell_dsk_1v2,bench_parity_output_gbps,425
bowfell_dsk_1v2,cell_area_um2,2212.82
bowfell_dsk_1v2,core_area_um2,67053.4
bowfell_dsk_1v2,die_area_um2,68912.5
bowfell_dsk_1v2,excepted_endpoints,316
bowfell_dsk_1v2,exceptions,20
bowfell_dsk_1v2,hold_slack_ns,0.008369
bowfell_dsk_1v2,max_delays_ns,0.941
bowfell_dsk_1v2,period_ns,0.941
bowfell_dsk_1v2,power_mw,124.474
bowfell_dsk_1v2,setup_slack_ns,0.093358
bowfell_dsk_1v2,synth_cells,9963
bowfell_dsk_1v2,timed_endpoints,18506
bowfell_dsk_1v2,wire_length_um,129860
bowfell_dsk_1v3,bench_after_step_group_losses,0
bowfell_dsk_1v3,bench_after_step_lost_lock_firings,0
bowfell_dsk_1v3,bench_after_step_place_losses,0
bowfell_dsk_1v3,bench_counters_cycles,467877
bowfell_dsk_1v3,bench_counters_lane_errors_past_255,16
bowfell_dsk_1v3,bench_counters_lock_losses_past_255,0
bowfell_dsk_1v3,bench_counters_markers_past_255,8
bowfell_dsk_1v3,bench_counters_misses_past_255,8
bowfell_dsk_1v3,bench_cycles,5685
bowfell_dsk_1v3,bench_latency_cycles,12
bowfell_dsk_1v3,bench_no_fit_fires,0
bowfell_dsk_1v3,bench_no_fit_grace_markers,7
bowfell_dsk_1v3,bench_no_fit_losses,0
bowfell_dsk_1v3,bench_no_fit_misphase,0
bowfell_dsk_1v3,bench_no_fit_model_losses,0
bowfell_dsk_1v3,bench_no_fit_rounds_to_settle,5
bowfell_dsk_1v3,bench_no_fit_valid_falls,0
bowfell_dsk_1v3,bench_output_gaps,0
bowfell_dsk_1v3,bench_output_gbps,425
bowfell_dsk_1v3,bench_parity_errors_clean,0
bowfell_dsk_1v3,bench_parity_errors_counted,64
bowfell_dsk_1v3,bench_parity_errors_injected,64
bowfell_dsk_1v3,bench_parity_latency_cycles,12
bowfell_dsk_1v3,bench_parity_output_gaps,0
bowfell_dsk_1v3,bench_parity_output_gbps,425
bowfell_dsk_1v3,cell_area_um2,2170.1
bowfell_dsk_1v3,core_area_um2,67053.4
bowfell_dsk_1v3,die_area_um2,68912.5
bowfell_dsk_1v3,excepted_endpoints,316
bowfell_dsk_1v3,exceptions,20
bowfell_dsk_1v3,hold_slack_ns,0.004825
bowfell_dsk_1v3,max_delays_ns,0.941
bowfell_dsk_1v3,period_ns,0.941
bowfell_dsk_1v3,power_mw,124.531
bowfell_dsk_1v3,setup_slack_ns,0.11388
bowfell_dsk_1v3,synth_cells,9941
bowfell_dsk_1v3,timed_endpoints,18510
bowfell_dsk_1v3,wire_length_um,127312
bowfell_dsk_1v4,bench_after_step_bit_one_retakes,7
bowfell_dsk_1v4,bench_after_step_group_losses,0
bowfell_dsk_1v4,bench_after_step_lost_lock_firings,0
bowfell_dsk_1v4,bench_after_step_place_losses,0
bowfell_dsk_1v4,bench_behind_form1_losses,0
bowfell_dsk_1v4,bench_behind_form1_lost_lock_firings,0
bowfell_dsk_1v4,bench_behind_form1_valid_rise_cycles,3305
bowfell_dsk_1v4,bench_behind_form2_losses,0
bowfell_dsk_1v4,bench_behind_form2_lost_lock_firings,0
bowfell_dsk_1v4,bench_behind_form2_valid_rise_cycles,3328
bowfell_dsk_1v4,bench_behind_form3_losses,0
bowfell_dsk_1v4,bench_behind_form3_lost_lock_firings,0
bowfell_dsk_1v4,bench_behind_form3_valid_rise_cycles,3323
bowfell_dsk_1v4,bench_counters_cycles,467877
bowfell_dsk_1v4,bench_counters_lane_errors_past_255,16
bowfell_dsk_1v4,bench_counters_lock_losses_past_255,0
bowfell_dsk_1v4,bench_counters_markers_past_255,8
bowfell_dsk_1v4,bench_counters_misses_past_255,8
bowfell_dsk_1v4,bench_cycles,5685
bowfell_dsk_1v4,bench_latency_cycles,12
bowfell_dsk_1v4,bench_no_fit_fires,0
bowfell_dsk_1v4,bench_no_fit_grace_markers,7
bowfell_dsk_1v4,bench_no_fit_losses,0
bowfell_dsk_1v4,bench_no_fit_misphase,0
bowfell_dsk_1v4,bench_no_fit_model_losses,0
bowfell_dsk_1v4,bench_no_fit_rounds_to_settle,5
bowfell_dsk_1v4,bench_no_fit_valid_falls,0
bowfell_dsk_1v4,bench_output_gaps,0
bowfell_dsk_1v4,bench_output_gbps,425
bowfell_dsk_1v4,bench_parity_errors_clean,0
bowfell_dsk_1v4,bench_parity_errors_counted,64
bowfell_dsk_1v4,bench_parity_errors_injected,64
bowfell_dsk_1v4,bench_parity_latency_cycles,12
bowfell_dsk_1v4,bench_parity_output_gaps,0
bowfell_dsk_1v4,bench_parity_output_gbps,425
bowfell_dsk_1v4,cell_area_um2,2165.65
bowfell_dsk_1v4,core_area_um2,67053.4
bowfell_dsk_1v4,die_area_um2,68912.5
bowfell_dsk_1v4,excepted_endpoints,316
bowfell_dsk_1v4,exceptions,20
bowfell_dsk_1v4,hold_slack_ns,0.009335
bowfell_dsk_1v4,max_delays_ns,0.941
bowfell_dsk_1v4,period_ns,0.941
bowfell_dsk_1v4,power_mw,123.731
bowfell_dsk_1v4,setup_slack_ns,0.127638
bowfell_dsk_1v4,synth_cells,9941
bowfell_dsk_1v4,timed_endpoints,18510
bowfell_dsk_1v4,wire_length_um,126847
bowfell_dsk_eco,bench_cycles,5681
bowfell_dsk_eco,bench_latency_cycles,12
bowfell_dsk_eco,bench_output_gaps,0
bowfell_dsk_eco,bench_output_gbps,425
bowfell_dsk_eco,bench_parity_errors_clean,0
bowfell_dsk_eco,bench_parity_errors_counted,64
bowfell_dsk_eco,bench_parity_errors_injected,64
bowfell_dsk_eco,bench_parity_latency_cycles,12
bowfell_dsk_eco,bench_parity_output_gaps,0
bowfell_dsk_eco,bench_parity_output_gbps,425
bowfell_dsk_eco,cell_area_um2,2280.08
bowfell_dsk_eco,core_area_um2,67053.4
bowfell_dsk_eco,die_area_um2,68912.5
bowfell_dsk_eco,excepted_endpoints,316
bowfell_dsk_eco,exceptions,20
bowfell_dsk_eco,hold_slack_ns,0.008539
bowfell_dsk_eco,max_delays_ns,0.941
bowfell_dsk_eco,period_ns,0.941
bowfell_dsk_eco,power_mw,126.263
bowfell_dsk_eco,setup_slack_ns,0.083025
bowfell_dsk_eco,synth_cells,9963
bowfell_dsk_eco,timed_endpoints,18506
bowfell_dsk_eco,wire_length_um,125062
bowfell_dsk_eco2,bench_counters_cycles,467877
bowfell_dsk_eco2,bench_counters_lane_errors_past_255,16
bowfell_dsk_eco2,bench_counters_lock_losses_past_255,0
bowfell_dsk_eco2,bench_counters_markers_past_255,8
bowfell_dsk_eco2,bench_counters_misses_past_255,8
bowfell_dsk_eco2,bench_cycles,5681
bowfell_dsk_eco2,bench_latency_cycles,12
bowfell_dsk_eco2,bench_no_fit_fires,0
bowfell_dsk_eco2,bench_no_fit_grace_markers,7
bowfell_dsk_eco2,bench_no_fit_losses,0
bowfell_dsk_eco2,bench_no_fit_misphase,0
bowfell_dsk_eco2,bench_no_fit_model_losses,0
bowfell_dsk_eco2,bench_no_fit_rounds_to_settle,5
bowfell_dsk_eco2,bench_no_fit_valid_falls,0
bowfell_dsk_eco2,bench_output_gaps,0
bowfell_dsk_eco2,bench_output_gbps,425
bowfell_dsk_eco2,bench_parity_errors_clean,0
bowfell_dsk_eco2,bench_parity_errors_counted,64
bowfell_dsk_eco2,bench_parity_errors_injected,64
bowfell_dsk_eco2,bench_parity_latency_cycles,12
bowfell_dsk_eco2,bench_parity_output_gaps,0
bowfell_dsk_eco2,bench_parity_output_gbps,425
bowfell_dsk_eco2,cell_area_um2,2280.08
bowfell_dsk_eco2,core_area_um2,67053.4
bowfell_dsk_eco2,die_area_um2,68912.5
bowfell_dsk_eco2,excepted_endpoints,316
bowfell_dsk_eco2,exceptions,20
bowfell_dsk_eco2,hold_slack_ns,0.008539
bowfell_dsk_eco2,max_delays_ns,0.941
bowfell_dsk_eco2,period_ns,0.941
bowfell_dsk_eco2,power_mw,126.437
bowfell_dsk_eco2,setup_slack_ns,0.045827
bowfell_dsk_eco2,synth_cells,9963
bowfell_dsk_eco2,timed_endpoints,18506
bowfell_dsk_eco2,wire_length_um,125062
dsk_lane,bench_cycles,5681
dsk_lane,bench_latency_cycles,12
dsk_lane,bench_output_gaps,0
dsk_lane,bench_output_gbps,425
dsk_lane,cell_area_um2,2293.46
dsk_lane,core_area_um2,9400.48
dsk_lane,die_area_um2,9629.8
dsk_lane,excepted_endpoints,0
dsk_lane,exceptions,4
dsk_lane,hold_slack_ns,0.010407
dsk_lane,period_ns,0.941
dsk_lane,power_mw,25.5415
dsk_lane,setup_slack_ns,0.039892
dsk_lane,synth_cells,12009
dsk_lane,timed_endpoints,13424
dsk_lane,wire_length_um,94488.4
dsk_lane_1v2,bench_counters_cycles,467877
dsk_lane_1v2,bench_counters_lane_errors_past_255,16
dsk_lane_1v2,bench_counters_lock_losses_past_255,0
dsk_lane_1v2,bench_counters_markers_past_255,8
dsk_lane_1v2,bench_counters_misses_past_255,8
dsk_lane_1v2,bench_cycles,5681
dsk_lane_1v2,bench_latency_cycles,12
dsk_lane_1v2,bench_no_fit_fires,0
dsk_lane_1v2,bench_no_fit_grace_markers,7
dsk_lane_1v2,bench_no_fit_losses,0
dsk_lane_1v2,bench_no_fit_misphase,0
dsk_lane_1v2,bench_no_fit_model_losses,0
dsk_lane_1v2,bench_no_fit_rounds_to_settle,5
dsk_lane_1v2,bench_no_fit_valid_falls,0
dsk_lane_1v2,bench_output_gaps,0
dsk_lane_1v2,bench_output_gbps,425
dsk_lane_1v2,bench_parity_errors_clean,0
dsk_lane_1v2,bench_parity_errors_counted,64
dsk_lane_1v2,bench_parity_errors_injected,64
dsk_lane_1v2,bench_parity_latency_cycles,12
dsk_lane_1v2,bench_parity_output_gaps,0
dsk_lane_1v2,bench_parity_output_gbps,425
dsk_lane_1v2,cell_area_um2,2349.01
dsk_lane_1v2,core_area_um2,9400.48
dsk_lane_1v2,die_area_um2,9629.8
dsk_lane_1v2,excepted_endpoints,0
dsk_lane_1v2,exceptions,4
dsk_lane_1v2,hold_slack_ns,0.007516
dsk_lane_1v2,period_ns,0.941
dsk_lane_1v2,power_mw,25.4958
dsk_lane_1v2,setup_slack_ns,0.037952
dsk_lane_1v2,synth_cells,12802
dsk_lane_1v2,timed_endpoints,13476
dsk_lane_1v2,wire_length_um,99017.8
dsk_lane_1v3,bench_after_step_group_losses,0
dsk_lane_1v3,bench_after_step_lost_lock_firings,0
dsk_lane_1v3,bench_after_step_place_losses,0
dsk_lane_1v3,bench_counters_cycles,467877
dsk_lane_1v3,bench_counters_lane_errors_past_255,16
dsk_lane_1v3,bench_counters_lock_losses_past_255,0
dsk_lane_1v3,bench_counters_markers_past_255,8
dsk_lane_1v3,bench_counters_misses_past_255,8
dsk_lane_1v3,bench_cycles,5685
dsk_lane_1v3,bench_latency_cycles,12
dsk_lane_1v3,bench_no_fit_fires,0
dsk_lane_1v3,bench_no_fit_grace_markers,7
dsk_lane_1v3,bench_no_fit_losses,0
dsk_lane_1v3,bench_no_fit_misphase,0
dsk_lane_1v3,bench_no_fit_model_losses,0
dsk_lane_1v3,bench_no_fit_rounds_to_settle,5
dsk_lane_1v3,bench_no_fit_valid_falls,0
dsk_lane_1v3,bench_output_gaps,0
dsk_lane_1v3,bench_output_gbps,425
dsk_lane_1v3,bench_parity_errors_clean,0
dsk_lane_1v3,bench_parity_errors_counted,64
dsk_lane_1v3,bench_parity_errors_injected,64
dsk_lane_1v3,bench_parity_latency_cycles,12
dsk_lane_1v3,bench_parity_output_gaps,0
dsk_lane_1v3,bench_parity_output_gbps,425
dsk_lane_1v3,cell_area_um2,2383.57
dsk_lane_1v3,core_area_um2,9400.48
dsk_lane_1v3,die_area_um2,9629.8
dsk_lane_1v3,excepted_endpoints,0
dsk_lane_1v3,exceptions,4
dsk_lane_1v3,hold_slack_ns,0.008131
dsk_lane_1v3,period_ns,0.941
dsk_lane_1v3,power_mw,25.5367
dsk_lane_1v3,setup_slack_ns,0.063178
dsk_lane_1v3,synth_cells,12873
dsk_lane_1v3,timed_endpoints,13572
dsk_lane_1v3,wire_length_um,99024.8
dsk_lane_1v4,bench_after_step_bit_one_retakes,7
dsk_lane_1v4,bench_after_step_group_losses,0
dsk_lane_1v4,bench_after_step_lost_lock_firings,0
dsk_lane_1v4,bench_after_step_place_losses,0
dsk_lane_1v4,bench_behind_form1_losses,0
dsk_lane_1v4,bench_behind_form1_lost_lock_firings,0
dsk_lane_1v4,bench_behind_form1_valid_rise_cycles,3305
dsk_lane_1v4,bench_behind_form2_losses,0
dsk_lane_1v4,bench_behind_form2_lost_lock_firings,0
dsk_lane_1v4,bench_behind_form2_valid_rise_cycles,3328
dsk_lane_1v4,bench_behind_form3_losses,0
dsk_lane_1v4,bench_behind_form3_lost_lock_firings,0
dsk_lane_1v4,bench_behind_form3_valid_rise_cycles,3323
dsk_lane_1v4,bench_counters_cycles,467877
dsk_lane_1v4,bench_counters_lane_errors_past_255,16
dsk_lane_1v4,bench_counters_lock_losses_past_255,0
dsk_lane_1v4,bench_counters_markers_past_255,8
dsk_lane_1v4,bench_counters_misses_past_255,8
dsk_lane_1v4,bench_cycles,5685
dsk_lane_1v4,bench_latency_cycles,12
dsk_lane_1v4,bench_no_fit_fires,0
dsk_lane_1v4,bench_no_fit_grace_markers,7
dsk_lane_1v4,bench_no_fit_losses,0
dsk_lane_1v4,bench_no_fit_misphase,0
dsk_lane_1v4,bench_no_fit_model_losses,0
dsk_lane_1v4,bench_no_fit_rounds_to_settle,5
dsk_lane_1v4,bench_no_fit_valid_falls,0
dsk_lane_1v4,bench_output_gaps,0
dsk_lane_1v4,bench_output_gbps,425
dsk_lane_1v4,bench_parity_errors_clean,0
dsk_lane_1v4,bench_parity_errors_counted,64
dsk_lane_1v4,bench_parity_errors_injected,64
dsk_lane_1v4,bench_parity_latency_cycles,12
dsk_lane_1v4,bench_parity_output_gaps,0
dsk_lane_1v4,bench_parity_output_gbps,425
dsk_lane_1v4,cell_area_um2,2360.41
dsk_lane_1v4,core_area_um2,9400.48
dsk_lane_1v4,die_area_um2,9629.8
dsk_lane_1v4,excepted_endpoints,0
dsk_lane_1v4,exceptions,4
dsk_lane_1v4,hold_slack_ns,0.004905
dsk_lane_1v4,period_ns,0.941
dsk_lane_1v4,power_mw,25.3678
dsk_lane_1v4,setup_slack_ns,0.035796
dsk_lane_1v4,synth_cells,12935
dsk_lane_1v4,timed_endpoints,13524
dsk_lane_1v4,wire_length_um,98647.2
dsk_lane_eco,bench_cycles,5681
dsk_lane_eco,bench_latency_cycles,12
dsk_lane_eco,bench_output_gaps,0
dsk_lane_eco,bench_output_gbps,425
dsk_lane_eco,bench_parity_errors_clean,0
dsk_lane_eco,bench_parity_errors_counted,64
dsk_lane_eco,bench_parity_errors_injected,64
dsk_lane_eco,bench_parity_latency_cycles,12
dsk_lane_eco,bench_parity_output_gaps,0
dsk_lane_eco,bench_parity_output_gbps,425
dsk_lane_eco,cell_area_um2,2341.31
dsk_lane_eco,core_area_um2,9400.48
dsk_lane_eco,die_area_um2,9629.8
dsk_lane_eco,excepted_endpoints,0
dsk_lane_eco,exceptions,4
dsk_lane_eco,hold_slack_ns,0.013626
dsk_lane_eco,period_ns,0.941
dsk_lane_eco,power_mw,25.7486
dsk_lane_eco,setup_slack_ns,0.033554
dsk_lane_eco,synth_cells,12423
dsk_lane_eco,timed_endpoints,13458
dsk_lane_eco,wire_length_um,97661.2
dsk_lane_eco2,bench_counters_cycles,467877
dsk_lane_eco2,bench_counters_lane_errors_past_255,16
dsk_lane_eco2,bench_counters_lock_losses_past_255,0
dsk_lane_eco2,bench_counters_markers_past_255,8
dsk_lane_eco2,bench_counters_misses_past_255,8
dsk_lane_eco2,bench_cycles,5681
dsk_lane_eco2,bench_latency_cycles,12
dsk_lane_eco2,bench_no_fit_fires,0
dsk_lane_eco2,bench_no_fit_grace_markers,7
dsk_lane_eco2,bench_no_fit_losses,0
dsk_lane_eco2,bench_no_fit_misphase,0
dsk_lane_eco2,bench_no_fit_model_losses,0
dsk_lane_eco2,bench_no_fit_rounds_to_settle,5
dsk_lane_eco2,bench_no_fit_valid_falls,0
dsk_lane_eco2,bench_output_gaps,0
dsk_lane_eco2,bench_output_gbps,425
dsk_lane_eco2,bench_parity_errors_clean,0
dsk_lane_eco2,bench_parity_errors_counted,64
dsk_lane_eco2,bench_parity_errors_injected,64
dsk_lane_eco2,bench_parity_latency_cycles,12
dsk_lane_eco2,bench_parity_output_gaps,0
dsk_lane_eco2,bench_parity_output_gbps,425
dsk_lane_eco2,cell_area_um2,2394.46
dsk_lane_eco2,core_area_um2,9400.48
dsk_lane_eco2,die_area_um2,9629.8
dsk_lane_eco2,excepted_endpoints,0
dsk_lane_eco2,exceptions,4
dsk_lane_eco2,hold_slack_ns,0.013569
dsk_lane_eco2,period_ns,0.941
dsk_lane_eco2,power_mw,25.7919
dsk_lane_eco2,setup_slack_ns,0.03157
dsk_lane_eco2,synth_cells,12802
dsk_lane_eco2,timed_endpoints,13476
dsk_lane_eco2,wire_length_um,103873
dsk_skew,bench_cycles,5681
dsk_skew,bench_latency_cycles,12
dsk_skew,bench_output_gaps,0
dsk_skew,bench_output_gbps,425
dsk_skew,cell_area_um2,5505.98
dsk_skew,core_area_um2,16252.9
dsk_skew,die_area_um2,16628.2
dsk_skew,excepted_endpoints,0
dsk_skew,exceptions,4
dsk_skew,hold_slack_ns,0.005172
dsk_skew,period_ns,0.941
dsk_skew,power_mw,21.2133
dsk_skew,setup_slack_ns,0.044557
dsk_skew,synth_cells,24816
dsk_skew,timed_endpoints,30884
dsk_skew,wire_length_um,364614
dsk_skew_1v2,bench_counters_cycles,467877
dsk_skew_1v2,bench_counters_lane_errors_past_255,16
dsk_skew_1v2,bench_counters_lock_losses_past_255,0
dsk_skew_1v2,bench_counters_markers_past_255,8
dsk_skew_1v2,bench_counters_misses_past_255,8
dsk_skew_1v2,bench_cycles,5681
dsk_skew_1v2,bench_latency_cycles,12
dsk_skew_1v2,bench_no_fit_fires,0
dsk_skew_1v2,bench_no_fit_grace_markers,7
dsk_skew_1v2,bench_no_fit_losses,0
dsk_skew_1v2,bench_no_fit_misphase,0
dsk_skew_1v2,bench_no_fit_model_losses,0
dsk_skew_1v2,bench_no_fit_rounds_to_settle,5
dsk_skew_1v2,bench_no_fit_valid_falls,0
dsk_skew_1v2,bench_output_gaps,0
dsk_skew_1v2,bench_output_gbps,425
dsk_skew_1v2,bench_parity_errors_clean,0
dsk_skew_1v2,bench_parity_errors_counted,64
dsk_skew_1v2,bench_parity_errors_injected,64
dsk_skew_1v2,bench_parity_latency_cycles,12
dsk_skew_1v2,bench_parity_output_gaps,0
dsk_skew_1v2,bench_parity_output_gbps,425
dsk_skew_1v2,cell_area_um2,5131.07
dsk_skew_1v2,core_area_um2,16252.9
dsk_skew_1v2,die_area_um2,16628.2
dsk_skew_1v2,excepted_endpoints,0
dsk_skew_1v2,exceptions,4
dsk_skew_1v2,hold_slack_ns,0.005619
dsk_skew_1v2,period_ns,0.941
dsk_skew_1v2,power_mw,20.5559
dsk_skew_1v2,setup_slack_ns,0.037773
dsk_skew_1v2,synth_cells,24816
dsk_skew_1v2,timed_endpoints,30884
dsk_skew_1v2,wire_length_um,357080
dsk_skew_1v3,bench_after_step_group_losses,0
dsk_skew_1v3,bench_after_step_lost_lock_firings,0
dsk_skew_1v3,bench_after_step_place_losses,0
dsk_skew_1v3,bench_counters_cycles,467877
dsk_skew_1v3,bench_counters_lane_errors_past_255,16
dsk_skew_1v3,bench_counters_lock_losses_past_255,0
dsk_skew_1v3,bench_counters_markers_past_255,8
dsk_skew_1v3,bench_counters_misses_past_255,8
dsk_skew_1v3,bench_cycles,5685
dsk_skew_1v3,bench_latency_cycles,12
dsk_skew_1v3,bench_no_fit_fires,0
dsk_skew_1v3,bench_no_fit_grace_markers,7
dsk_skew_1v3,bench_no_fit_losses,0
dsk_skew_1v3,bench_no_fit_misphase,0
dsk_skew_1v3,bench_no_fit_model_losses,0
dsk_skew_1v3,bench_no_fit_rounds_to_settle,5
dsk_skew_1v3,bench_no_fit_valid_falls,0
dsk_skew_1v3,bench_output_gaps,0
dsk_skew_1v3,bench_output_gbps,425
dsk_skew_1v3,bench_parity_errors_clean,0
dsk_skew_1v3,bench_parity_errors_counted,64
dsk_skew_1v3,bench_parity_errors_injected,64
dsk_skew_1v3,bench_parity_latency_cycles,12
dsk_skew_1v3,bench_parity_output_gaps,0
dsk_skew_1v3,bench_parity_output_gbps,425
dsk_skew_1v3,cell_area_um2,5124.01
dsk_skew_1v3,core_area_um2,16252.9
dsk_skew_1v3,die_area_um2,16628.2
dsk_skew_1v3,excepted_endpoints,0
dsk_skew_1v3,exceptions,4
dsk_skew_1v3,hold_slack_ns,0.006495
dsk_skew_1v3,period_ns,0.941
dsk_skew_1v3,power_mw,20.1012
dsk_skew_1v3,setup_slack_ns,0.051845
dsk_skew_1v3,synth_cells,25169
dsk_skew_1v3,timed_endpoints,31006
dsk_skew_1v3,wire_length_um,308932
dsk_skew_1v4,bench_after_step_bit_one_retakes,7
dsk_skew_1v4,bench_after_step_group_losses,0
dsk_skew_1v4,bench_after_step_lost_lock_firings,0
dsk_skew_1v4,bench_after_step_place_losses,0
dsk_skew_1v4,bench_behind_form1_losses,0
dsk_skew_1v4,bench_behind_form1_lost_lock_firings,0
dsk_skew_1v4,bench_behind_form1_valid_rise_cycles,3305
dsk_skew_1v4,bench_behind_form2_losses,0
dsk_skew_1v4,bench_behind_form2_lost_lock_firings,0
dsk_skew_1v4,bench_behind_form2_valid_rise_cycles,3328
dsk_skew_1v4,bench_behind_form3_losses,0
dsk_skew_1v4,bench_behind_form3_lost_lock_firings,0
dsk_skew_1v4,bench_behind_form3_valid_rise_cycles,3323
dsk_skew_1v4,bench_counters_cycles,467877
dsk_skew_1v4,bench_counters_lane_errors_past_255,16
dsk_skew_1v4,bench_counters_lock_losses_past_255,0
dsk_skew_1v4,bench_counters_markers_past_255,8
dsk_skew_1v4,bench_counters_misses_past_255,8
dsk_skew_1v4,bench_cycles,5685
dsk_skew_1v4,bench_latency_cycles,12
dsk_skew_1v4,bench_no_fit_fires,0
dsk_skew_1v4,bench_no_fit_grace_markers,7
dsk_skew_1v4,bench_no_fit_losses,0
dsk_skew_1v4,bench_no_fit_misphase,0
dsk_skew_1v4,bench_no_fit_model_losses,0
dsk_skew_1v4,bench_no_fit_rounds_to_settle,5
dsk_skew_1v4,bench_no_fit_valid_falls,0
dsk_skew_1v4,bench_output_gaps,0
dsk_skew_1v4,bench_output_gbps,425
dsk_skew_1v4,bench_parity_errors_clean,0
dsk_skew_1v4,bench_parity_errors_counted,64
dsk_skew_1v4,bench_parity_errors_injected,64
dsk_skew_1v4,bench_parity_latency_cycles,12
dsk_skew_1v4,bench_parity_output_gaps,0
dsk_skew_1v4,bench_parity_output_gbps,425
dsk_skew_1v4,cell_area_um2,5124.01
dsk_skew_1v4,core_area_um2,16252.9
dsk_skew_1v4,die_area_um2,16628.2
dsk_skew_1v4,excepted_endpoints,0
dsk_skew_1v4,exceptions,4
dsk_skew_1v4,hold_slack_ns,0.006495
dsk_skew_1v4,period_ns,0.941
dsk_skew_1v4,power_mw,20.1012
dsk_skew_1v4,setup_slack_ns,0.051845
dsk_skew_1v4,synth_cells,25169
dsk_skew_1v4,timed_endpoints,31006
dsk_skew_1v4,wire_length_um,308932
