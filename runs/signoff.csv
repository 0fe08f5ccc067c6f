name,figure,value
corsica_ldpc,bench_edges_per_cycle,7.331
corsica_ldpc,bench_idle_end_ns,77086.2
corsica_ldpc,bench_idle_start_ns,75086.2
corsica_ldpc,bench_load_end_ns,37443.6
corsica_ldpc,bench_load_start_ns,3321.1
corsica_ldpc,bench_row_latency_cycles,10
corsica_ldpc,cell_area_um2,8371.89
corsica_ldpc,core_area_um2,49374.9
corsica_ldpc,die_area_um2,50998.2
corsica_ldpc,excepted_endpoints,487
corsica_ldpc,exceptions,16
corsica_ldpc,hold_slack_ns,0.005092
corsica_ldpc,max_delays_ns,1.176
corsica_ldpc,period_ns,1.176
corsica_ldpc,power_mw,136.943
corsica_ldpc,setup_slack_ns,0.099305
corsica_ldpc,synth_cells,43450
corsica_ldpc,timed_endpoints,49608
corsica_ldpc,wire_length_um,644779
corsica_ldpc_1ghz,bench_edges_per_cycle,7.241
corsica_ldpc_1ghz,bench_idle_end_ns,67579.8
corsica_ldpc_1ghz,bench_idle_start_ns,65579.8
corsica_ldpc_1ghz,bench_load_end_ns,32690.8
corsica_ldpc_1ghz,bench_load_start_ns,3316.3
corsica_ldpc_1ghz,bench_row_latency_cycles,10
corsica_ldpc_1ghz,cell_area_um2,8311.21
corsica_ldpc_1ghz,core_area_um2,49374.9
corsica_ldpc_1ghz,die_area_um2,50998.2
corsica_ldpc_1ghz,excepted_endpoints,487
corsica_ldpc_1ghz,exceptions,16
corsica_ldpc_1ghz,hold_slack_ns,0.005904
corsica_ldpc_1ghz,max_delays_ns,1
corsica_ldpc_1ghz,period_ns,1
corsica_ldpc_1ghz,power_mw,160.259
corsica_ldpc_1ghz,setup_slack_ns,0.094879
corsica_ldpc_1ghz,synth_cells,44230
corsica_ldpc_1ghz,timed_endpoints,49592
corsica_ldpc_1ghz,wire_length_um,567587
corsica_ldpc_1ghz_eco1,bench_edges_per_cycle,7.241
corsica_ldpc_1ghz_eco1,bench_idle_end_ns,67579.8
corsica_ldpc_1ghz_eco1,bench_idle_start_ns,65579.8
corsica_ldpc_1ghz_eco1,bench_load_end_ns,32690.8
corsica_ldpc_1ghz_eco1,bench_load_start_ns,3316.3
corsica_ldpc_1ghz_eco1,bench_row_latency_cycles,10
corsica_ldpc_1ghz_eco1,cell_area_um2,8311.21
corsica_ldpc_1ghz_eco1,core_area_um2,49374.9
corsica_ldpc_1ghz_eco1,die_area_um2,50998.2
corsica_ldpc_1ghz_eco1,excepted_endpoints,487
corsica_ldpc_1ghz_eco1,exceptions,16
corsica_ldpc_1ghz_eco1,hold_slack_ns,0.005904
corsica_ldpc_1ghz_eco1,max_delays_ns,1
corsica_ldpc_1ghz_eco1,period_ns,1
corsica_ldpc_1ghz_eco1,power_mw,160.259
corsica_ldpc_1ghz_eco1,setup_slack_ns,0.088717
corsica_ldpc_1ghz_eco1,synth_cells,44057
corsica_ldpc_1ghz_eco1,timed_endpoints,49594
corsica_ldpc_1ghz_eco1,wire_length_um,567935
corsica_ldpc_compact,bench_edges_per_cycle,7.331
corsica_ldpc_compact,bench_idle_end_ns,77086.2
corsica_ldpc_compact,bench_idle_start_ns,75086.2
corsica_ldpc_compact,bench_load_end_ns,37443.6
corsica_ldpc_compact,bench_load_start_ns,3321.1
corsica_ldpc_compact,bench_row_latency_cycles,10
corsica_ldpc_compact,cell_area_um2,8287.74
corsica_ldpc_compact,core_area_um2,36418
corsica_ldpc_compact,die_area_um2,40993.9
corsica_ldpc_compact,excepted_endpoints,487
corsica_ldpc_compact,exceptions,16
corsica_ldpc_compact,hold_slack_ns,0.006154
corsica_ldpc_compact,max_delays_ns,1.176
corsica_ldpc_compact,period_ns,1.176
corsica_ldpc_compact,power_mw,136.954
corsica_ldpc_compact,setup_slack_ns,0.133793
corsica_ldpc_compact,synth_cells,43395
corsica_ldpc_compact,timed_endpoints,49562
corsica_ldpc_compact,wire_length_um,607740
corsica_ldpc_eco1,bench_edges_per_cycle,7.331
corsica_ldpc_eco1,bench_idle_end_ns,77086.2
corsica_ldpc_eco1,bench_idle_start_ns,75086.2
corsica_ldpc_eco1,bench_load_end_ns,37443.6
corsica_ldpc_eco1,bench_load_start_ns,3321.1
corsica_ldpc_eco1,bench_row_latency_cycles,10
corsica_ldpc_eco1,cell_area_um2,8371.89
corsica_ldpc_eco1,core_area_um2,49374.9
corsica_ldpc_eco1,die_area_um2,50998.2
corsica_ldpc_eco1,excepted_endpoints,487
corsica_ldpc_eco1,exceptions,16
corsica_ldpc_eco1,hold_slack_ns,0.005092
corsica_ldpc_eco1,max_delays_ns,1.176
corsica_ldpc_eco1,period_ns,1.176
corsica_ldpc_eco1,power_mw,136.944
corsica_ldpc_eco1,setup_slack_ns,0.099289
corsica_ldpc_eco1,synth_cells,43395
corsica_ldpc_eco1,timed_endpoints,49610
corsica_ldpc_eco1,wire_length_um,645089
