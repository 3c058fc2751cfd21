name,figure,value
vinson_tc,bench_compressed_line_interval_cycles,8
vinson_tc,bench_hit_latency_cycles,13
vinson_tc,bench_mbist_cycles,5211
vinson_tc,bench_raw_line_interval_cycles,4
vinson_tc,cell_area_um2,4476.93
vinson_tc,core_area_um2,96035.8
vinson_tc,die_area_um2,98898.6
vinson_tc,excepted_endpoints,2468
vinson_tc,exceptions,16
vinson_tc,hold_slack_ns,0.00514
vinson_tc,max_delays_ns,0.888
vinson_tc,period_ns,0.888
vinson_tc,power_mw,232.237
vinson_tc,setup_slack_ns,0.012335
vinson_tc,synth_cells,21420
vinson_tc,timed_endpoints,45700
vinson_tc,wire_length_um,668710
vinson_tc_slice,bench_compressed_line_interval_cycles,8
vinson_tc_slice,bench_hit_latency_cycles,13
vinson_tc_slice,bench_mbist_cycles,5211
vinson_tc_slice,bench_raw_line_interval_cycles,4
vinson_tc_slice,cell_area_um2,4263.5
vinson_tc_slice,core_area_um2,15045.6
vinson_tc_slice,die_area_um2,15645.4
vinson_tc_slice,excepted_endpoints,0
vinson_tc_slice,exceptions,2
vinson_tc_slice,hold_slack_ns,0.0067
vinson_tc_slice,period_ns,0.888
vinson_tc_slice,power_mw,53.4435
vinson_tc_slice,setup_slack_ns,0.004151
vinson_tc_slice,synth_cells,28142
vinson_tc_slice,timed_endpoints,27549
vinson_tc_slice,wire_length_um,282449
