name,figure,value
rbs_slice,bench_drain_cycles,1023
rbs_slice,cell_area_um2,3799.65
rbs_slice,core_area_um2,14061.5
rbs_slice,die_area_um2,14356
rbs_slice,excepted_endpoints,4
rbs_slice,exceptions,8
rbs_slice,hold_slack_ns,0.014892
rbs_slice,max_delays_ns,0.938
rbs_slice,period_ns,0.938
rbs_slice,power_mw,42.0888
rbs_slice,setup_slack_ns,0.028006
rbs_slice,synth_cells,17290
rbs_slice,timed_endpoints,21484
rbs_slice,wire_length_um,170275
