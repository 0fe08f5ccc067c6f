name,figure,value
corsica_ldpc,bench_edges_per_cycle,7.209
corsica_ldpc,bench_idle_end_ns,77664.8
corsica_ldpc,bench_idle_start_ns,75664.8
corsica_ldpc,bench_load_end_ns,37443.6
corsica_ldpc,bench_load_start_ns,3319.5
corsica_ldpc,bench_row_latency_cycles,10
corsica_ldpc,cell_area_um2,7711.65
corsica_ldpc,core_area_um2,49054
corsica_ldpc,die_area_um2,50998.2
corsica_ldpc,excepted_endpoints,481
corsica_ldpc,exceptions,16
corsica_ldpc,hold_slack_ns,0.004299
corsica_ldpc,max_delays_ns,1.176
corsica_ldpc,period_ns,1.176
corsica_ldpc,power_mw,135.594
corsica_ldpc,setup_slack_ns,0.063786
corsica_ldpc,synth_cells,41553
corsica_ldpc,timed_endpoints,46884
corsica_ldpc,wire_length_um,482609
