name,figure,value
jse,bench_fullrate_beats_per_cycle,1
jse,bench_rx_dropped_beats,0
jse,bench_segment_cycles,1621
jse,cell_area_um2,979399
jse,core_area_um2,7.42204e+06
jse,die_area_um2,7.45488e+06
jse,excepted_endpoints,8432
jse,exceptions,10
jse,hold_slack_ns,0.081751
jse,max_delays_ns,50
jse,period_ns,10
jse,power_mw,179.312
jse,setup_slack_ns,1.32132
jse,synth_cells,59745
jse,timed_endpoints,95157
jse,wire_length_um,4.47381e+06
jse-fast,bench_fullrate_beats_per_cycle,1
jse-fast,bench_rx_dropped_beats,0
jse-fast,bench_segment_cycles,1621
jse-fast,cell_area_um2,979399
jse-fast,core_area_um2,7.42204e+06
jse-fast,die_area_um2,7.45488e+06
jse-fast,excepted_endpoints,8432
jse-fast,exceptions,10
jse-fast,hold_slack_ns,0.081751
jse-fast,max_delays_ns,48
jse-fast,period_ns,8
jse-fast,power_mw,192.115
jse-fast,setup_slack_ns,0.205331
jse-fast,synth_cells,59745
jse-fast,timed_endpoints,95157
jse-fast,wire_length_um,4.47381e+06
jse-single,bench_fullrate_beats_per_cycle,1
jse-single,bench_rx_dropped_beats,0
jse-single,bench_segment_cycles,1621
jse-single,cell_area_um2,493717
jse-single,core_area_um2,3.79651e+06
jse-single,die_area_um2,3.822e+06
jse-single,excepted_endpoints,4262
jse-single,exceptions,10
jse-single,hold_slack_ns,0.113792
jse-single,max_delays_ns,50
jse-single,period_ns,10
jse-single,power_mw,96.0031
jse-single,setup_slack_ns,0.904935
jse-single,synth_cells,28606
jse-single,timed_endpoints,49112
jse-single,wire_length_um,2.17048e+06
