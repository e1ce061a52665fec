name,figure,value
jse,bench_fullrate_beats_per_cycle,1
jse,bench_rx_dropped_beats,0
jse,bench_segment_cycles,1621
jse,cell_area_um2,1.00516e+06
jse,core_area_um2,7.42204e+06
jse,die_area_um2,7.45488e+06
jse,excepted_endpoints,8448
jse,exceptions,10
jse,hold_slack_ns,0.087009
jse,max_delays_ns,50
jse,period_ns,10
jse,power_mw,266.746
jse,setup_slack_ns,0.482496
jse,synth_cells,55697
jse,timed_endpoints,94873
jse,wire_length_um,4.45543e+06
jse-eco1,bench_fullrate_beats_per_cycle,1
jse-eco1,bench_rx_dropped_beats,0
jse-eco1,bench_segment_cycles,1621
jse-eco1,cell_area_um2,1.0067e+06
jse-eco1,core_area_um2,7.42204e+06
jse-eco1,die_area_um2,7.45488e+06
jse-eco1,excepted_endpoints,8462
jse-eco1,exceptions,10
jse-eco1,hold_slack_ns,0.088014
jse-eco1,max_delays_ns,50
jse-eco1,period_ns,10
jse-eco1,power_mw,266.827
jse-eco1,setup_slack_ns,0.48005
jse-eco1,synth_cells,55543
jse-eco1,timed_endpoints,94910
jse-eco1,wire_length_um,4.47894e+06
jse-single,bench_fullrate_beats_per_cycle,1
jse-single,bench_rx_dropped_beats,0
jse-single,bench_segment_cycles,1621
jse-single,cell_area_um2,492001
jse-single,core_area_um2,3.79651e+06
jse-single,die_area_um2,3.822e+06
jse-single,excepted_endpoints,4308
jse-single,exceptions,10
jse-single,hold_slack_ns,0.121428
jse-single,max_delays_ns,50
jse-single,period_ns,10
jse-single,power_mw,138.506
jse-single,setup_slack_ns,0.305529
jse-single,synth_cells,28425
jse-single,timed_endpoints,48920
jse-single,wire_length_um,2.16108e+06
