name,figure,value
orf,bench_awake_banks,6
orf,bench_collectors,3
orf,bench_cycles,4375
orf,bench_macro_writes,25904
orf,bench_ops_per_cycle,0.75
orf,cell_area_um2,1467.84
orf,core_area_um2,70202.3
orf,die_area_um2,70710.1
orf,excepted_endpoints,440
orf,exceptions,16
orf,hold_slack_ns,0.009521
orf,max_delays_ns,1.25
orf,period_ns,1.25
orf,power_mw,362.73
orf,setup_slack_ns,0.093456
orf,synth_cells,5583
orf,throughput_margin,0.05
orf,timed_endpoints,13702
orf,wire_length_um,150340
orf_final,bench_awake_banks,6
orf_final,bench_collectors,3
orf_final,bench_cycles,4455
orf_final,bench_macro_writes,25784
orf_final,bench_ops_per_cycle,0.746
orf_final,cell_area_um2,1980.88
orf_final,core_area_um2,70202.3
orf_final,die_area_um2,70710.1
orf_final,excepted_endpoints,440
orf_final,exceptions,16
orf_final,hold_slack_ns,0.009546
orf_final,max_delays_ns,1.25
orf_final,period_ns,1.25
orf_final,power_mw,359.213
orf_final,setup_slack_ns,0.055292
orf_final,synth_cells,7871
orf_final,throughput_margin,0.046
orf_final,timed_endpoints,14118
orf_final,wire_length_um,230770
orf_sched,bench_awake_banks,6
orf_sched,bench_collectors,3
orf_sched,bench_cycles,4375
orf_sched,bench_macro_writes,25904
orf_sched,bench_ops_per_cycle,0.75
orf_sched,cell_area_um2,2116.1
orf_sched,core_area_um2,2928.13
orf_sched,die_area_um2,2928.13
orf_sched,excepted_endpoints,0
orf_sched,exceptions,1
orf_sched,hold_slack_ns,0.009542
orf_sched,period_ns,1.25
orf_sched,power_mw,5.17165
orf_sched,setup_slack_ns,0.0734
orf_sched,synth_cells,11087
orf_sched,timed_endpoints,15513
orf_sched,wire_length_um,78617.6
orf_sched_final,bench_awake_banks,6
orf_sched_final,bench_collectors,3
orf_sched_final,bench_cycles,4455
orf_sched_final,bench_macro_writes,25784
orf_sched_final,bench_ops_per_cycle,0.746
orf_sched_final,cell_area_um2,2193.01
orf_sched_final,core_area_um2,2928.13
orf_sched_final,die_area_um2,2928.13
orf_sched_final,excepted_endpoints,0
orf_sched_final,exceptions,1
orf_sched_final,hold_slack_ns,0.008664
orf_sched_final,period_ns,1.25
orf_sched_final,power_mw,5.32086
orf_sched_final,setup_slack_ns,0.04897
orf_sched_final,synth_cells,11396
orf_sched_final,timed_endpoints,16009
orf_sched_final,wire_length_um,85602.2
orf_slice,bench_awake_banks,6
orf_slice,bench_collectors,3
orf_slice,bench_cycles,4375
orf_slice,bench_macro_writes,25904
orf_slice,bench_ops_per_cycle,0.75
orf_slice,cell_area_um2,5106.16
orf_slice,core_area_um2,9537.16
orf_slice,die_area_um2,11445.7
orf_slice,excepted_endpoints,0
orf_slice,exceptions,1
orf_slice,hold_slack_ns,0.011539
orf_slice,period_ns,1.25
orf_slice,power_mw,88.3362
orf_slice,setup_slack_ns,0.039031
orf_slice,synth_cells,26447
orf_slice,timed_endpoints,34518
orf_slice,wire_length_um,304729
orf_slice_final,bench_awake_banks,6
orf_slice_final,bench_collectors,3
orf_slice_final,bench_cycles,4455
orf_slice_final,bench_macro_writes,25784
orf_slice_final,bench_ops_per_cycle,0.746
orf_slice_final,cell_area_um2,5106.16
orf_slice_final,core_area_um2,9537.16
orf_slice_final,die_area_um2,11445.7
orf_slice_final,excepted_endpoints,0
orf_slice_final,exceptions,1
orf_slice_final,hold_slack_ns,0.011539
orf_slice_final,period_ns,1.25
orf_slice_final,power_mw,87.3395
orf_slice_final,setup_slack_ns,0.039031
orf_slice_final,synth_cells,26447
orf_slice_final,timed_endpoints,34518
orf_slice_final,wire_length_um,304729
