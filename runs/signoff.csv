name,figure,value
coboconk_rrg,bench_eoe_latency_cycles,6
coboconk_rrg,bench_event_cycles,280
coboconk_rrg,bench_object_interval_cycles,8
coboconk_rrg,bench_object_latency_cycles,19
coboconk_rrg,bench_workload_end_ns,251820
coboconk_rrg,bench_workload_start_ns,201556
coboconk_rrg,cell_area_um2,732259
coboconk_rrg,core_area_um2,5.1617e+06
coboconk_rrg,die_area_um2,5.26265e+06
coboconk_rrg,excepted_endpoints,100
coboconk_rrg,exceptions,14
coboconk_rrg,hold_slack_ns,0.096923
coboconk_rrg,max_delays_ns,6
coboconk_rrg,period_ns,8.5106
coboconk_rrg,power_mw,34.4126
coboconk_rrg,setup_slack_ns,0.083348
coboconk_rrg,synth_cells,28600
coboconk_rrg,timed_endpoints,29754
coboconk_rrg,wire_length_um,3.56438e+06
coboconk_rrg_respin,bench_eoe_latency_cycles,6
coboconk_rrg_respin,bench_event_cycles,280
coboconk_rrg_respin,bench_object_interval_cycles,8
coboconk_rrg_respin,bench_object_latency_cycles,19
coboconk_rrg_respin,bench_workload_end_ns,251820
coboconk_rrg_respin,bench_workload_start_ns,201556
coboconk_rrg_respin,cell_area_um2,732259
coboconk_rrg_respin,core_area_um2,5.1617e+06
coboconk_rrg_respin,die_area_um2,5.26265e+06
coboconk_rrg_respin,excepted_endpoints,100
coboconk_rrg_respin,exceptions,14
coboconk_rrg_respin,hold_slack_ns,0.096923
coboconk_rrg_respin,max_delays_ns,6
coboconk_rrg_respin,period_ns,8.5106
coboconk_rrg_respin,power_mw,34.4127
coboconk_rrg_respin,setup_slack_ns,0.083348
coboconk_rrg_respin,synth_cells,28649
coboconk_rrg_respin,timed_endpoints,29754
coboconk_rrg_respin,wire_length_um,3.56459e+06
coboconk_rrg_respin_b,bench_eoe_latency_cycles,6
coboconk_rrg_respin_b,bench_event_cycles,280
coboconk_rrg_respin_b,bench_object_interval_cycles,8
coboconk_rrg_respin_b,bench_object_latency_cycles,19
coboconk_rrg_respin_b,bench_workload_end_ns,251820
coboconk_rrg_respin_b,bench_workload_start_ns,201556
coboconk_rrg_respin_b,cell_area_um2,732259
coboconk_rrg_respin_b,core_area_um2,5.1617e+06
coboconk_rrg_respin_b,die_area_um2,5.26265e+06
coboconk_rrg_respin_b,excepted_endpoints,100
coboconk_rrg_respin_b,exceptions,14
coboconk_rrg_respin_b,hold_slack_ns,0.096924
coboconk_rrg_respin_b,max_delays_ns,6
coboconk_rrg_respin_b,period_ns,8.5106
coboconk_rrg_respin_b,power_mw,34.4136
coboconk_rrg_respin_b,setup_slack_ns,0.083348
coboconk_rrg_respin_b,synth_cells,28821
coboconk_rrg_respin_b,timed_endpoints,29757
coboconk_rrg_respin_b,wire_length_um,3.56727e+06
coboconk_rrg_rev3,bench_eoe_latency_cycles,6
coboconk_rrg_rev3,bench_event_cycles,280
coboconk_rrg_rev3,bench_object_interval_cycles,8
coboconk_rrg_rev3,bench_object_latency_cycles,19
coboconk_rrg_rev3,bench_workload_end_ns,251820
coboconk_rrg_rev3,bench_workload_start_ns,201556
coboconk_rrg_rev3,cell_area_um2,705255
coboconk_rrg_rev3,core_area_um2,5.1617e+06
coboconk_rrg_rev3,die_area_um2,5.26265e+06
coboconk_rrg_rev3,excepted_endpoints,102
coboconk_rrg_rev3,exceptions,14
coboconk_rrg_rev3,hold_slack_ns,0.048398
coboconk_rrg_rev3,max_delays_ns,6
coboconk_rrg_rev3,period_ns,8.5106
coboconk_rrg_rev3,power_mw,24.4358
coboconk_rrg_rev3,setup_slack_ns,0.108532
coboconk_rrg_rev3,synth_cells,28591
coboconk_rrg_rev3,timed_endpoints,29819
coboconk_rrg_rev3,wire_length_um,3.57325e+06
coboconk_rrg_rev4,bench_eoe_latency_cycles,6
coboconk_rrg_rev4,bench_event_cycles,280
coboconk_rrg_rev4,bench_object_interval_cycles,8
coboconk_rrg_rev4,bench_object_latency_cycles,19
coboconk_rrg_rev4,bench_workload_end_ns,237312
coboconk_rrg_rev4,bench_workload_start_ns,190056
coboconk_rrg_rev4,cell_area_um2,711593
coboconk_rrg_rev4,core_area_um2,5.1617e+06
coboconk_rrg_rev4,die_area_um2,5.26265e+06
coboconk_rrg_rev4,excepted_endpoints,110
coboconk_rrg_rev4,exceptions,14
coboconk_rrg_rev4,hold_slack_ns,0.032699
coboconk_rrg_rev4,max_delays_ns,6
coboconk_rrg_rev4,period_ns,8
coboconk_rrg_rev4,power_mw,26.1513
coboconk_rrg_rev4,setup_slack_ns,0.056246
coboconk_rrg_rev4,synth_cells,31666
coboconk_rrg_rev4,timed_endpoints,30039
coboconk_rrg_rev4,wire_length_um,2.96489e+06
coboconk_rrg_rev5,bench_eoe_latency_cycles,6
coboconk_rrg_rev5,bench_event_cycles,280
coboconk_rrg_rev5,bench_object_interval_cycles,8
coboconk_rrg_rev5,bench_object_latency_cycles,19
coboconk_rrg_rev5,bench_workload_end_ns,237312
coboconk_rrg_rev5,bench_workload_start_ns,190056
coboconk_rrg_rev5,cell_area_um2,694875
coboconk_rrg_rev5,core_area_um2,4.47771e+06
coboconk_rrg_rev5,die_area_um2,4.57183e+06
coboconk_rrg_rev5,excepted_endpoints,106
coboconk_rrg_rev5,exceptions,14
coboconk_rrg_rev5,hold_slack_ns,0.063842
coboconk_rrg_rev5,max_delays_ns,6
coboconk_rrg_rev5,period_ns,8
coboconk_rrg_rev5,power_mw,25.7357
coboconk_rrg_rev5,setup_slack_ns,0.038433
coboconk_rrg_rev5,synth_cells,31682
coboconk_rrg_rev5,timed_endpoints,30028
coboconk_rrg_rev5,wire_length_um,2.87432e+06
