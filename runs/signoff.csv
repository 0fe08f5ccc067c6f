name,figure,value
corsica_ldpc,bench_edges_per_cycle,7.209
corsica_ldpc,bench_idle_end_ns,77664.8
corsica_ldpc,bench_idle_start_ns,75664.8
corsica_ldpc,bench_load_end_ns,37443.6
corsica_ldpc,bench_load_start_ns,3319.5
corsica_ldpc,bench_row_latency_cycles,10
corsica_ldpc,cell_area_um2,7930.31
corsica_ldpc,core_area_um2,49054
corsica_ldpc,die_area_um2,50998.2
corsica_ldpc,excepted_endpoints,484
corsica_ldpc,exceptions,16
corsica_ldpc,hold_slack_ns,0.005688
corsica_ldpc,max_delays_ns,1.176
corsica_ldpc,period_ns,1.176
corsica_ldpc,power_mw,136.459
corsica_ldpc,setup_slack_ns,0.133352
corsica_ldpc,synth_cells,41684
corsica_ldpc,timed_endpoints,47092
corsica_ldpc,wire_length_um,616274
corsica_ldpc_1ghz,bench_edges_per_cycle,7.121
corsica_ldpc_1ghz,bench_idle_end_ns,68076.8
corsica_ldpc_1ghz,bench_idle_start_ns,66076.8
corsica_ldpc_1ghz,bench_load_end_ns,32690.8
corsica_ldpc_1ghz,bench_load_start_ns,3316.3
corsica_ldpc_1ghz,bench_row_latency_cycles,10
corsica_ldpc_1ghz,cell_area_um2,8055.03
corsica_ldpc_1ghz,core_area_um2,49054
corsica_ldpc_1ghz,die_area_um2,50998.2
corsica_ldpc_1ghz,excepted_endpoints,484
corsica_ldpc_1ghz,exceptions,16
corsica_ldpc_1ghz,hold_slack_ns,0.007379
corsica_ldpc_1ghz,max_delays_ns,1
corsica_ldpc_1ghz,period_ns,1
corsica_ldpc_1ghz,power_mw,160.468
corsica_ldpc_1ghz,setup_slack_ns,0.083856
corsica_ldpc_1ghz,synth_cells,42461
corsica_ldpc_1ghz,timed_endpoints,47092
corsica_ldpc_1ghz,wire_length_um,645186
corsica_ldpc_1ghz_eco1,bench_edges_per_cycle,7.121
corsica_ldpc_1ghz_eco1,bench_idle_end_ns,68076.8
corsica_ldpc_1ghz_eco1,bench_idle_start_ns,66076.8
corsica_ldpc_1ghz_eco1,bench_load_end_ns,32690.8
corsica_ldpc_1ghz_eco1,bench_load_start_ns,3316.3
corsica_ldpc_1ghz_eco1,bench_row_latency_cycles,10
corsica_ldpc_1ghz_eco1,cell_area_um2,8055.03
corsica_ldpc_1ghz_eco1,core_area_um2,49054
corsica_ldpc_1ghz_eco1,die_area_um2,50998.2
corsica_ldpc_1ghz_eco1,excepted_endpoints,484
corsica_ldpc_1ghz_eco1,exceptions,16
corsica_ldpc_1ghz_eco1,hold_slack_ns,0.007379
corsica_ldpc_1ghz_eco1,max_delays_ns,1
corsica_ldpc_1ghz_eco1,period_ns,1
corsica_ldpc_1ghz_eco1,power_mw,160.468
corsica_ldpc_1ghz_eco1,setup_slack_ns,0.083856
corsica_ldpc_1ghz_eco1,synth_cells,42409
corsica_ldpc_1ghz_eco1,timed_endpoints,47094
corsica_ldpc_1ghz_eco1,wire_length_um,645499
corsica_ldpc_compact,bench_edges_per_cycle,7.209
corsica_ldpc_compact,bench_idle_end_ns,77664.8
corsica_ldpc_compact,bench_idle_start_ns,75664.8
corsica_ldpc_compact,bench_load_end_ns,37443.6
corsica_ldpc_compact,bench_load_start_ns,3319.5
corsica_ldpc_compact,bench_row_latency_cycles,10
corsica_ldpc_compact,cell_area_um2,7885.36
corsica_ldpc_compact,core_area_um2,36418
corsica_ldpc_compact,die_area_um2,40993.9
corsica_ldpc_compact,excepted_endpoints,484
corsica_ldpc_compact,exceptions,16
corsica_ldpc_compact,hold_slack_ns,0.006971
corsica_ldpc_compact,max_delays_ns,1.176
corsica_ldpc_compact,period_ns,1.176
corsica_ldpc_compact,power_mw,136.601
corsica_ldpc_compact,setup_slack_ns,0.127255
corsica_ldpc_compact,synth_cells,42018
corsica_ldpc_compact,timed_endpoints,47050
corsica_ldpc_compact,wire_length_um,577790
corsica_ldpc_eco1,bench_edges_per_cycle,7.209
corsica_ldpc_eco1,bench_idle_end_ns,77664.8
corsica_ldpc_eco1,bench_idle_start_ns,75664.8
corsica_ldpc_eco1,bench_load_end_ns,37443.6
corsica_ldpc_eco1,bench_load_start_ns,3319.5
corsica_ldpc_eco1,bench_row_latency_cycles,10
corsica_ldpc_eco1,cell_area_um2,7930.31
corsica_ldpc_eco1,core_area_um2,49054
corsica_ldpc_eco1,die_area_um2,50998.2
corsica_ldpc_eco1,excepted_endpoints,484
corsica_ldpc_eco1,exceptions,16
corsica_ldpc_eco1,hold_slack_ns,0.005688
corsica_ldpc_eco1,max_delays_ns,1.176
corsica_ldpc_eco1,period_ns,1.176
corsica_ldpc_eco1,power_mw,136.46
corsica_ldpc_eco1,setup_slack_ns,0.133352
corsica_ldpc_eco1,synth_cells,42018
corsica_ldpc_eco1,timed_endpoints,47094
corsica_ldpc_eco1,wire_length_um,616573
