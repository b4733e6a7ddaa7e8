name,figure,value
hj_engine,bench_bist_cycles,2599
hj_engine,bench_build_rate_permille,1000
hj_engine,bench_probe_latency_cycles,17
hj_engine,bench_probe_rate_permille,1000
hj_engine,cell_area_um2,4710.33
hj_engine,core_area_um2,150578
hj_engine,die_area_um2,152267
hj_engine,excepted_endpoints,2667
hj_engine,exceptions,19
hj_engine,hold_slack_ns,0.004912
hj_engine,max_delays_ns,11
hj_engine,period_ns,1
hj_engine,power_mw,174.56
hj_engine,setup_slack_ns,0.057398
hj_engine,synth_cells,20080
hj_engine,timed_endpoints,66248
hj_engine,wire_length_um,598348
hj_engine_eco1,bench_bist_cycles,2599
hj_engine_eco1,bench_build_rate_permille,1000
hj_engine_eco1,bench_probe_latency_cycles,17
hj_engine_eco1,bench_probe_rate_permille,1000
hj_engine_eco1,cell_area_um2,4741.66
hj_engine_eco1,core_area_um2,150578
hj_engine_eco1,die_area_um2,152267
hj_engine_eco1,excepted_endpoints,2667
hj_engine_eco1,exceptions,19
hj_engine_eco1,hold_slack_ns,0.005194
hj_engine_eco1,max_delays_ns,11
hj_engine_eco1,period_ns,1
hj_engine_eco1,power_mw,174.571
hj_engine_eco1,setup_slack_ns,0.021013
hj_engine_eco1,synth_cells,19979
hj_engine_eco1,timed_endpoints,66512
hj_engine_eco1,wire_length_um,603224
hj_partition,bench_bist_cycles,2599
hj_partition,bench_build_rate_permille,1000
hj_partition,bench_probe_latency_cycles,17
hj_partition,bench_probe_rate_permille,1000
hj_partition,cell_area_um2,1743.94
hj_partition,core_area_um2,19068.3
hj_partition,die_area_um2,19670.2
hj_partition,excepted_endpoints,1571
hj_partition,exceptions,7
hj_partition,hold_slack_ns,0.006257
hj_partition,period_ns,1
hj_partition,power_mw,28.7615
hj_partition,setup_slack_ns,0.021717
hj_partition,synth_cells,11032
hj_partition,timed_endpoints,22221
hj_partition,wire_length_um,152164
