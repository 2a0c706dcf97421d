name,figure,value
orf,bench_collectors,3
orf,bench_cycles,4213
orf,bench_ops_per_cycle,0.75
orf,cell_area_um2,1486.31
orf,core_area_um2,78834.7
orf,die_area_um2,79342.5
orf,excepted_endpoints,440
orf,exceptions,16
orf,hold_slack_ns,0.008422
orf,max_delays_ns,1.25
orf,period_ns,1.25
orf,power_mw,370.515
orf,setup_slack_ns,0.104451
orf,synth_cells,5581
orf,throughput_margin,0.05
orf,timed_endpoints,13702
orf,wire_length_um,141975
orf_sched,bench_collectors,3
orf_sched,bench_cycles,4213
orf_sched,bench_ops_per_cycle,0.75
orf_sched,cell_area_um2,2083.73
orf_sched,core_area_um2,3011.64
orf_sched,die_area_um2,3011.64
orf_sched,excepted_endpoints,0
orf_sched,exceptions,1
orf_sched,hold_slack_ns,0.005012
orf_sched,period_ns,1.25
orf_sched,power_mw,5.18923
orf_sched,setup_slack_ns,0.056445
orf_sched,synth_cells,11087
orf_sched,timed_endpoints,15513
orf_sched,wire_length_um,73947.8
orf_slice,bench_collectors,3
orf_slice,bench_cycles,4213
orf_slice,bench_ops_per_cycle,0.75
orf_slice,cell_area_um2,5072.41
orf_slice,core_area_um2,9537.16
orf_slice,die_area_um2,11445.7
orf_slice,excepted_endpoints,0
orf_slice,exceptions,1
orf_slice,hold_slack_ns,0.005971
orf_slice,period_ns,1.25
orf_slice,power_mw,90.2784
orf_slice,setup_slack_ns,0.048034
orf_slice,synth_cells,26469
orf_slice,timed_endpoints,34542
orf_slice,wire_length_um,298389
