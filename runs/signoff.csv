name,figure,value
orf,bench_awake_banks,6
orf,bench_collectors,3
orf,bench_cycles,4847
orf,bench_macro_reads,64600
orf,bench_macro_writes,27616
orf,bench_ops_per_cycle,0.745
orf,bench_releases,0
orf,cell_area_um2,1651.02
orf,core_area_um2,70202.3
orf,die_area_um2,70710.1
orf,excepted_endpoints,4224
orf,exceptions,17
orf,hold_slack_ns,0.011133
orf,max_delays_ns,1.25
orf,period_ns,1.25
orf,power_mw,248.692
orf,setup_slack_ns,0.110477
orf,synth_cells,4556
orf,throughput_margin,0.045
orf,timed_endpoints,15823
orf,wire_length_um,151076
orf_final,bench_awake_banks,6
orf_final,bench_collectors,3
orf_final,bench_cycles,4927
orf_final,bench_macro_reads,64600
orf_final,bench_macro_writes,27616
orf_final,bench_ops_per_cycle,0.745
orf_final,bench_releases,2720
orf_final,cell_area_um2,2042.77
orf_final,core_area_um2,70202.3
orf_final,die_area_um2,70710.1
orf_final,excepted_endpoints,4418
orf_final,exceptions,17
orf_final,hold_slack_ns,0.013836
orf_final,max_delays_ns,1.25
orf_final,period_ns,1.25
orf_final,power_mw,249.064
orf_final,setup_slack_ns,0.119692
orf_final,synth_cells,7628
orf_final,throughput_margin,0.045
orf_final,timed_endpoints,16346
orf_final,wire_length_um,191002
orf_sched,bench_awake_banks,6
orf_sched,bench_collectors,3
orf_sched,bench_cycles,4847
orf_sched,bench_macro_reads,64600
orf_sched,bench_macro_writes,27616
orf_sched,bench_ops_per_cycle,0.745
orf_sched,bench_releases,0
orf_sched,cell_area_um2,2103.18
orf_sched,core_area_um2,2928.13
orf_sched,die_area_um2,2928.13
orf_sched,excepted_endpoints,0
orf_sched,exceptions,1
orf_sched,hold_slack_ns,0.009198
orf_sched,period_ns,1.25
orf_sched,power_mw,4.38046
orf_sched,setup_slack_ns,0.072761
orf_sched,synth_cells,10433
orf_sched,timed_endpoints,15580
orf_sched,wire_length_um,76855.2
orf_sched_final,bench_awake_banks,6
orf_sched_final,bench_collectors,3
orf_sched_final,bench_cycles,4927
orf_sched_final,bench_macro_reads,64600
orf_sched_final,bench_macro_writes,27616
orf_sched_final,bench_ops_per_cycle,0.745
orf_sched_final,bench_releases,2720
orf_sched_final,cell_area_um2,2183.98
orf_sched_final,core_area_um2,2928.13
orf_sched_final,die_area_um2,2928.13
orf_sched_final,excepted_endpoints,0
orf_sched_final,exceptions,1
orf_sched_final,hold_slack_ns,0.009076
orf_sched_final,period_ns,1.25
orf_sched_final,power_mw,4.50644
orf_sched_final,setup_slack_ns,0.089956
orf_sched_final,synth_cells,10799
orf_sched_final,timed_endpoints,16076
orf_sched_final,wire_length_um,83546.8
orf_slice,bench_awake_banks,6
orf_slice,bench_collectors,3
orf_slice,bench_cycles,4847
orf_slice,bench_macro_reads,64600
orf_slice,bench_macro_writes,27616
orf_slice,bench_ops_per_cycle,0.745
orf_slice,bench_releases,0
orf_slice,cell_area_um2,4679.57
orf_slice,core_area_um2,9537.16
orf_slice,die_area_um2,11445.7
orf_slice,excepted_endpoints,0
orf_slice,exceptions,1
orf_slice,hold_slack_ns,0.011683
orf_slice,period_ns,1.25
orf_slice,power_mw,60.3566
orf_slice,setup_slack_ns,0.045586
orf_slice,synth_cells,20398
orf_slice,timed_endpoints,36667
orf_slice,wire_length_um,302609
