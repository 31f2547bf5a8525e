name,figure,value
sjp_partition,bench_conflict_free_latency_cycles,15
sjp_partition,bench_peak_rows_per_cycle,8
sjp_partition,bench_rows_per_cycle,4.885
sjp_partition,bench_workload_end_ns,11539
sjp_partition,bench_workload_start_ns,7817
sjp_partition,cell_area_um2,5354.36
sjp_partition,core_area_um2,35411.9
sjp_partition,die_area_um2,36229.6
sjp_partition,excepted_endpoints,0
sjp_partition,exceptions,2
sjp_partition,hold_slack_ns,0.006841
sjp_partition,period_ns,0.941
sjp_partition,power_mw,56.8091
sjp_partition,setup_slack_ns,0.123546
sjp_partition,synth_cells,26835
sjp_partition,timed_endpoints,28350
sjp_partition,wire_length_um,358482
sjp_top,bench_conflict_free_latency_cycles,15
sjp_top,bench_outer_rows_per_cycle,4.832
sjp_top,bench_peak_rows_per_cycle,8
sjp_top,bench_rows_per_cycle,4.885
sjp_top,bench_workload_end_ns,11539
sjp_top,bench_workload_start_ns,7817
sjp_top,cell_area_um2,7540.32
sjp_top,core_area_um2,181070
sjp_top,die_area_um2,182914
sjp_top,excepted_endpoints,448
sjp_top,exceptions,14
sjp_top,hold_slack_ns,0.007653
sjp_top,max_delays_ns,0.941
sjp_top,period_ns,0.941
sjp_top,power_mw,244.159
sjp_top,setup_slack_ns,0.082073
sjp_top,synth_cells,29340
sjp_top,timed_endpoints,61074
sjp_top,wire_length_um,665285
sjp_top_outer,bench_conflict_free_latency_cycles,15
sjp_top_outer,bench_outer_rows_per_cycle,4.832
sjp_top_outer,bench_peak_rows_per_cycle,8
sjp_top_outer,bench_rows_per_cycle,4.885
sjp_top_outer,bench_workload_end_ns,11539
sjp_top_outer,bench_workload_start_ns,7817
sjp_top_outer,cell_area_um2,7501.03
sjp_top_outer,core_area_um2,181070
sjp_top_outer,die_area_um2,182914
sjp_top_outer,excepted_endpoints,448
sjp_top_outer,exceptions,14
sjp_top_outer,hold_slack_ns,0.006487
sjp_top_outer,max_delays_ns,0.941
sjp_top_outer,period_ns,0.941
sjp_top_outer,power_mw,242.961
sjp_top_outer,setup_slack_ns,0.047538
sjp_top_outer,synth_cells,28728
sjp_top_outer,timed_endpoints,60962
sjp_top_outer,wire_length_um,665207
