name,figure,value
binner,bench_groups_per_kcycle,969
binner,bench_latency_cycles,19
binner,cell_area_um2,6917.67
binner,core_area_um2,41262.6
binner,die_area_um2,43147.5
binner,excepted_endpoints,1236
binner,exceptions,14
binner,hold_slack_ns,0.00701
binner,max_delays_ns,1
binner,period_ns,1
binner,power_mw,129.957
binner,setup_slack_ns,0.029996
binner,synth_cells,42225
binner,timed_endpoints,32716
binner,wire_length_um,385394
binner-eco1,bench_groups_per_kcycle,969
binner-eco1,bench_latency_cycles,19
binner-eco1,cell_area_um2,6924.03
binner-eco1,core_area_um2,41262.6
binner-eco1,die_area_um2,43147.5
binner-eco1,excepted_endpoints,1236
binner-eco1,exceptions,14
binner-eco1,hold_slack_ns,0.007014
binner-eco1,max_delays_ns,1
binner-eco1,period_ns,1
binner-eco1,power_mw,129.897
binner-eco1,setup_slack_ns,0.030373
binner-eco1,synth_cells,42084
binner-eco1,timed_endpoints,32716
binner-eco1,wire_length_um,385976
binner_fast,bench_groups_per_kcycle,969
binner_fast,bench_latency_cycles,19
binner_fast,cell_area_um2,6963.99
binner_fast,core_area_um2,41262.6
binner_fast,die_area_um2,43147.5
binner_fast,excepted_endpoints,1236
binner_fast,exceptions,14
binner_fast,hold_slack_ns,0.007001
binner_fast,max_delays_ns,0.909
binner_fast,period_ns,0.909
binner_fast,power_mw,142.341
binner_fast,setup_slack_ns,0.00982
binner_fast,synth_cells,42084
binner_fast,timed_endpoints,32716
binner_fast,wire_length_um,387604
