name,figure,value
vinson_tc,bench_compressed_line_interval_cycles,8
vinson_tc,bench_hit_latency_cycles,13
vinson_tc,bench_mbist_cycles,5167
vinson_tc,bench_raw_line_interval_cycles,4
vinson_tc,cell_area_um2,4455.63
vinson_tc,core_area_um2,95574.8
vinson_tc,die_area_um2,98430.8
vinson_tc,excepted_endpoints,2468
vinson_tc,exceptions,26
vinson_tc,hold_slack_ns,0.00252
vinson_tc,max_delays_ns,0.888
vinson_tc,period_ns,0.888
vinson_tc,power_mw,235.691
vinson_tc,setup_slack_ns,0.010515
vinson_tc,synth_cells,21475
vinson_tc,timed_endpoints,45666
vinson_tc,wire_length_um,667851
vinson_tc_slice,bench_compressed_line_interval_cycles,8
vinson_tc_slice,bench_hit_latency_cycles,13
vinson_tc_slice,bench_mbist_cycles,5167
vinson_tc_slice,bench_raw_line_interval_cycles,4
vinson_tc_slice,cell_area_um2,4232.91
vinson_tc_slice,core_area_um2,14951.1
vinson_tc_slice,die_area_um2,15549.1
vinson_tc_slice,excepted_endpoints,0
vinson_tc_slice,exceptions,5
vinson_tc_slice,hold_slack_ns,0.003013
vinson_tc_slice,period_ns,0.888
vinson_tc_slice,power_mw,53.6603
vinson_tc_slice,setup_slack_ns,0.010923
vinson_tc_slice,synth_cells,28047
vinson_tc_slice,timed_endpoints,27372
vinson_tc_slice,wire_length_um,281253
