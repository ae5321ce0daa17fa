name,figure,value
bowfell_dsk,bench_cycles,5681
bowfell_dsk,bench_latency_cycles,12
bowfell_dsk,bench_output_gaps,0
bowfell_dsk,bench_output_gbps,425
bowfell_dsk,cell_area_um2,2360.53
bowfell_dsk,core_area_um2,66922.2
bowfell_dsk,die_area_um2,68780.3
bowfell_dsk,excepted_endpoints,316
bowfell_dsk,exceptions,20
bowfell_dsk,hold_slack_ns,0.009778
bowfell_dsk,max_delays_ns,0.941
bowfell_dsk,period_ns,0.941
bowfell_dsk,power_mw,125.325
bowfell_dsk,setup_slack_ns,0.04684
bowfell_dsk,synth_cells,9963
bowfell_dsk,timed_endpoints,18506
bowfell_dsk,wire_length_um,125575
dsk_lane,bench_cycles,5681
dsk_lane,bench_latency_cycles,12
dsk_lane,bench_output_gaps,0
dsk_lane,bench_output_gbps,425
dsk_lane,cell_area_um2,2269.57
dsk_lane,core_area_um2,9345.43
dsk_lane,die_area_um2,9573.81
dsk_lane,excepted_endpoints,0
dsk_lane,exceptions,4
dsk_lane,hold_slack_ns,0.014383
dsk_lane,period_ns,0.941
dsk_lane,power_mw,25.5844
dsk_lane,setup_slack_ns,0.030181
dsk_lane,synth_cells,11648
dsk_lane,timed_endpoints,13412
dsk_lane,wire_length_um,92678.5
dsk_skew,bench_cycles,5681
dsk_skew,bench_latency_cycles,12
dsk_skew,bench_output_gaps,0
dsk_skew,bench_output_gbps,425
dsk_skew,cell_area_um2,5478.03
dsk_skew,core_area_um2,16378.4
dsk_skew,die_area_um2,16754.2
dsk_skew,excepted_endpoints,0
dsk_skew,exceptions,4
dsk_skew,hold_slack_ns,0.010203
dsk_skew,period_ns,0.941
dsk_skew,power_mw,20.8214
dsk_skew,setup_slack_ns,0.009942
dsk_skew,synth_cells,24864
dsk_skew,timed_endpoints,30952
dsk_skew,wire_length_um,313205
