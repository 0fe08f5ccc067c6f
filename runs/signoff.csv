name,figure,value
corsica_ldpc,bench_edges_per_cycle,7.34
corsica_ldpc,bench_idle_end_ns,39643.6
corsica_ldpc,bench_idle_start_ns,37643.6
corsica_ldpc,bench_load_end_ns,37443.6
corsica_ldpc,bench_load_start_ns,3317.9
corsica_ldpc,bench_row_latency_cycles,10
corsica_ldpc,cell_area_um2,8173.91
corsica_ldpc,core_area_um2,48947.1
corsica_ldpc,die_area_um2,50889.2
corsica_ldpc,excepted_endpoints,485
corsica_ldpc,exceptions,16
corsica_ldpc,hold_slack_ns,0.00936
corsica_ldpc,max_delays_ns,1.176
corsica_ldpc,period_ns,1.176
corsica_ldpc,power_mw,135.61
corsica_ldpc,setup_slack_ns,0.072773
corsica_ldpc,synth_cells,41437
corsica_ldpc,timed_endpoints,46572
corsica_ldpc,wire_length_um,458224
