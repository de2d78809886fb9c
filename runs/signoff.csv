name,figure,value
coboconk_rrg,bench_eoe_latency_cycles,6
coboconk_rrg,bench_event_cycles,280
coboconk_rrg,bench_object_interval_cycles,8
coboconk_rrg,bench_object_latency_cycles,19
coboconk_rrg,bench_workload_end_ns,251820
coboconk_rrg,bench_workload_start_ns,201556
coboconk_rrg,synth_cells,28654
