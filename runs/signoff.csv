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
