name,figure,value
jse,bench_fullrate_beats_per_cycle,1
jse,bench_rx_dropped_beats,0
jse,bench_segment_cycles,1621
jse,cell_area_um2,978163
jse,core_area_um2,7.42204e+06
jse,die_area_um2,7.45488e+06
jse,excepted_endpoints,8426
jse,exceptions,10
jse,hold_slack_ns,0.064411
jse,max_delays_ns,50
jse,period_ns,10
jse,power_mw,180.167
jse,setup_slack_ns,1.4171
jse,synth_cells,59625
jse,timed_endpoints,94895
jse,wire_length_um,4.61796e+06
jse-fast,bench_fullrate_beats_per_cycle,1
jse-fast,bench_rx_dropped_beats,0
jse-fast,bench_segment_cycles,1621
jse-fast,cell_area_um2,978163
jse-fast,core_area_um2,7.42204e+06
jse-fast,die_area_um2,7.45488e+06
jse-fast,excepted_endpoints,8426
jse-fast,exceptions,10
jse-fast,hold_slack_ns,0.064411
jse-fast,max_delays_ns,48
jse-fast,period_ns,8
jse-fast,power_mw,193.133
jse-fast,setup_slack_ns,0.197081
jse-fast,synth_cells,59625
jse-fast,timed_endpoints,94895
jse-fast,wire_length_um,4.61796e+06
jse-single,bench_fullrate_beats_per_cycle,1
jse-single,bench_rx_dropped_beats,0
jse-single,bench_segment_cycles,1621
jse-single,cell_area_um2,480147
jse-single,core_area_um2,3.79651e+06
jse-single,die_area_um2,3.822e+06
jse-single,excepted_endpoints,4264
jse-single,exceptions,10
jse-single,hold_slack_ns,0.080035
jse-single,max_delays_ns,50
jse-single,period_ns,10
jse-single,power_mw,95.1964
jse-single,setup_slack_ns,0.516669
jse-single,synth_cells,28420
jse-single,timed_endpoints,48986
jse-single,wire_length_um,2.13975e+06
