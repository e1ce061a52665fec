name,figure,value
jse,bench_fullrate_beats_per_cycle,1
jse,bench_rx_dropped_beats,0
jse,bench_segment_cycles,1621
jse,cell_area_um2,988962
jse,core_area_um2,7.42204e+06
jse,die_area_um2,7.45488e+06
jse,excepted_endpoints,8424
jse,exceptions,10
jse,hold_slack_ns,0.036692
jse,max_delays_ns,50
jse,period_ns,10
jse,power_mw,181.964
jse,setup_slack_ns,1.37532
jse,synth_cells,59745
jse,timed_endpoints,95121
jse,wire_length_um,4.55925e+06
jse-fast,bench_fullrate_beats_per_cycle,1
jse-fast,bench_rx_dropped_beats,0
jse-fast,bench_segment_cycles,1621
jse-fast,cell_area_um2,988962
jse-fast,core_area_um2,7.42204e+06
jse-fast,die_area_um2,7.45488e+06
jse-fast,excepted_endpoints,8424
jse-fast,exceptions,10
jse-fast,hold_slack_ns,0.036692
jse-fast,max_delays_ns,48
jse-fast,period_ns,8
jse-fast,power_mw,195.308
jse-fast,setup_slack_ns,0.016831
jse-fast,synth_cells,59745
jse-fast,timed_endpoints,95121
jse-fast,wire_length_um,4.55925e+06
jse-single,bench_fullrate_beats_per_cycle,1
jse-single,bench_rx_dropped_beats,0
jse-single,bench_segment_cycles,1621
jse-single,cell_area_um2,490308
jse-single,core_area_um2,3.79651e+06
jse-single,die_area_um2,3.822e+06
jse-single,excepted_endpoints,4264
jse-single,exceptions,10
jse-single,hold_slack_ns,0.122648
jse-single,max_delays_ns,50
jse-single,period_ns,10
jse-single,power_mw,96.0991
jse-single,setup_slack_ns,0.486095
jse-single,synth_cells,28606
jse-single,timed_endpoints,49076
jse-single,wire_length_um,2.17248e+06
