name,figure,value
dsc_culler,bench_child_tests_per_lane_cycle,0.99
dsc_culler,bench_child_tests_per_lane_cycle_low_survival,0.957
dsc_culler,bench_cycles,5676
dsc_culler,bench_lanes,2
dsc_culler,bench_latency_beat_cycles_max,239
dsc_culler,bench_latency_end_cycles_l1,51
dsc_culler,bench_latency_end_cycles_l2,72
dsc_culler,bench_latency_end_cycles_l3,111
dsc_culler,bench_latency_end_cycles_l4,239
dsc_culler,bench_latency_stream_end_cycles_max,364
dsc_culler,bench_low_survival_window_end_ns,2709.7
dsc_culler,bench_low_survival_window_start_ns,1719.7
dsc_culler,bench_parents_per_job,47.8
dsc_culler,bench_schedule_lead_cycles,38
dsc_culler,bench_survivors_per_parent,2.066
dsc_culler,bench_survivors_per_parent_low_survival,1.456
dsc_culler,bench_workload_window_end_ns,3639.7
dsc_culler,bench_workload_window_start_ns,799.7
dsc_culler,cell_area_um2,10194
dsc_culler,core_area_um2,26589.8
dsc_culler,die_area_um2,27341.7
dsc_culler,excepted_endpoints,979
dsc_culler,exceptions,15
dsc_culler,hold_slack_ns,0.008671
dsc_culler,max_delays_ns,10.909
dsc_culler,period_ns,0.909
dsc_culler,power_mw,30.3678
dsc_culler,setup_slack_ns,0.034783
dsc_culler,synth_cells,57363
dsc_culler,timed_endpoints,56060
dsc_culler,wire_length_um,388762
dsc_culler_eco,bench_child_tests_per_lane_cycle,0.99
dsc_culler_eco,bench_child_tests_per_lane_cycle_low_survival,0.957
dsc_culler_eco,bench_cycles,5676
dsc_culler_eco,bench_lanes,2
dsc_culler_eco,bench_latency_beat_cycles_max,239
dsc_culler_eco,bench_latency_end_cycles_l1,51
dsc_culler_eco,bench_latency_end_cycles_l2,72
dsc_culler_eco,bench_latency_end_cycles_l3,111
dsc_culler_eco,bench_latency_end_cycles_l4,239
dsc_culler_eco,bench_latency_stream_end_cycles_max,364
dsc_culler_eco,bench_low_survival_window_end_ns,2709.7
dsc_culler_eco,bench_low_survival_window_start_ns,1719.7
dsc_culler_eco,bench_parents_per_job,47.8
dsc_culler_eco,bench_schedule_lead_cycles,38
dsc_culler_eco,bench_survivors_per_parent,2.066
dsc_culler_eco,bench_survivors_per_parent_low_survival,1.456
dsc_culler_eco,bench_workload_window_end_ns,3639.7
dsc_culler_eco,bench_workload_window_start_ns,799.7
dsc_culler_eco,cell_area_um2,10194
dsc_culler_eco,core_area_um2,26589.8
dsc_culler_eco,die_area_um2,27341.7
dsc_culler_eco,excepted_endpoints,985
dsc_culler_eco,exceptions,15
dsc_culler_eco,hold_slack_ns,0.006804
dsc_culler_eco,max_delays_ns,10.909
dsc_culler_eco,period_ns,0.909
dsc_culler_eco,power_mw,30.3687
dsc_culler_eco,setup_slack_ns,0.034783
dsc_culler_eco,synth_cells,57401
dsc_culler_eco,timed_endpoints,56067
dsc_culler_eco,wire_length_um,389586
dsc_culler_quad,bench_child_tests_per_lane_cycle,0.966
dsc_culler_quad,bench_child_tests_per_lane_cycle_low_survival,0.827
dsc_culler_quad,bench_cycles,3399
dsc_culler_quad,bench_lanes,4
dsc_culler_quad,bench_latency_beat_cycles_max,157
dsc_culler_quad,bench_latency_end_cycles_l1,50
dsc_culler_quad,bench_latency_end_cycles_l2,67
dsc_culler_quad,bench_latency_end_cycles_l3,93
dsc_culler_quad,bench_latency_end_cycles_l4,157
dsc_culler_quad,bench_latency_stream_end_cycles_max,196
dsc_culler_quad,bench_low_survival_window_end_ns,2199.7
dsc_culler_quad,bench_low_survival_window_start_ns,1659.7
dsc_culler_quad,bench_parents_per_job,47.8
dsc_culler_quad,bench_schedule_lead_cycles,37
dsc_culler_quad,bench_survivors_per_parent,2.066
dsc_culler_quad,bench_survivors_per_parent_low_survival,1.516
dsc_culler_quad,bench_workload_window_end_ns,2059.7
dsc_culler_quad,bench_workload_window_start_ns,609.7
dsc_culler_quad,cell_area_um2,12325.9
dsc_culler_quad,core_area_um2,30403.5
dsc_culler_quad,die_area_um2,31207
dsc_culler_quad,excepted_endpoints,979
dsc_culler_quad,exceptions,15
dsc_culler_quad,hold_slack_ns,0.008883
dsc_culler_quad,max_delays_ns,10.909
dsc_culler_quad,period_ns,0.909
dsc_culler_quad,power_mw,37.3586
dsc_culler_quad,setup_slack_ns,0.032723
dsc_culler_quad,synth_cells,71394
dsc_culler_quad,timed_endpoints,65188
dsc_culler_quad,wire_length_um,478695
dsc_culler_quad_eco,bench_child_tests_per_lane_cycle,0.966
dsc_culler_quad_eco,bench_child_tests_per_lane_cycle_low_survival,0.827
dsc_culler_quad_eco,bench_cycles,3399
dsc_culler_quad_eco,bench_lanes,4
dsc_culler_quad_eco,bench_latency_beat_cycles_max,157
dsc_culler_quad_eco,bench_latency_end_cycles_l1,50
dsc_culler_quad_eco,bench_latency_end_cycles_l2,67
dsc_culler_quad_eco,bench_latency_end_cycles_l3,93
dsc_culler_quad_eco,bench_latency_end_cycles_l4,157
dsc_culler_quad_eco,bench_latency_stream_end_cycles_max,196
dsc_culler_quad_eco,bench_low_survival_window_end_ns,2199.7
dsc_culler_quad_eco,bench_low_survival_window_start_ns,1659.7
dsc_culler_quad_eco,bench_parents_per_job,47.8
dsc_culler_quad_eco,bench_schedule_lead_cycles,37
dsc_culler_quad_eco,bench_survivors_per_parent,2.066
dsc_culler_quad_eco,bench_survivors_per_parent_low_survival,1.516
dsc_culler_quad_eco,bench_workload_window_end_ns,2059.7
dsc_culler_quad_eco,bench_workload_window_start_ns,609.7
dsc_culler_quad_eco,cell_area_um2,12325.9
dsc_culler_quad_eco,core_area_um2,30403.5
dsc_culler_quad_eco,die_area_um2,31207
dsc_culler_quad_eco,excepted_endpoints,985
dsc_culler_quad_eco,exceptions,15
dsc_culler_quad_eco,hold_slack_ns,0.007915
dsc_culler_quad_eco,max_delays_ns,10.909
dsc_culler_quad_eco,period_ns,0.909
dsc_culler_quad_eco,power_mw,37.3607
dsc_culler_quad_eco,setup_slack_ns,0.032696
dsc_culler_quad_eco,synth_cells,71432
dsc_culler_quad_eco,timed_endpoints,65195
dsc_culler_quad_eco,wire_length_um,479659
