name,figure,value
rbs_pack,bench_drain_cycles,1023
rbs_pack,cell_area_um2,7492.05
rbs_pack,core_area_um2,18071.7
rbs_pack,die_area_um2,18430
rbs_pack,excepted_endpoints,16
rbs_pack,exceptions,20
rbs_pack,hold_slack_ns,0.012027
rbs_pack,max_delays_ns,0.938
rbs_pack,period_ns,0.938
rbs_pack,power_mw,34.8038
rbs_pack,setup_slack_ns,0.002743
rbs_pack,synth_cells,35006
rbs_pack,timed_endpoints,40446
rbs_pack,wire_length_um,396239
rbs_pack_b1,bench_drain_cycles,1023
rbs_pack_b1,cell_area_um2,7492.73
rbs_pack_b1,core_area_um2,18071.7
rbs_pack_b1,die_area_um2,18430
rbs_pack_b1,excepted_endpoints,16
rbs_pack_b1,exceptions,20
rbs_pack_b1,hold_slack_ns,0.006924
rbs_pack_b1,max_delays_ns,0.938
rbs_pack_b1,period_ns,0.938
rbs_pack_b1,power_mw,34.8054
rbs_pack_b1,setup_slack_ns,0.007654
rbs_pack_b1,synth_cells,35006
rbs_pack_b1,timed_endpoints,40446
rbs_pack_b1,wire_length_um,396254
rbs_pack_c0,bench_drain_cycles,1023
rbs_pack_c0,cell_area_um2,7904.93
rbs_pack_c0,core_area_um2,18071.7
rbs_pack_c0,die_area_um2,18430
rbs_pack_c0,excepted_endpoints,16
rbs_pack_c0,exceptions,20
rbs_pack_c0,hold_slack_ns,0.00172
rbs_pack_c0,max_delays_ns,0.833
rbs_pack_c0,period_ns,0.833
rbs_pack_c0,power_mw,38.8908
rbs_pack_c0,setup_slack_ns,0.003114
rbs_pack_c0,synth_cells,34920
rbs_pack_c0,timed_endpoints,40458
rbs_pack_c0,wire_length_um,430478
rbs_slice,bench_drain_cycles,1023
rbs_slice,cell_area_um2,3898.69
rbs_slice,core_area_um2,14061.5
rbs_slice,die_area_um2,14356
rbs_slice,excepted_endpoints,4
rbs_slice,exceptions,8
rbs_slice,hold_slack_ns,0.016351
rbs_slice,max_delays_ns,0.938
rbs_slice,period_ns,0.938
rbs_slice,power_mw,42.4168
rbs_slice,setup_slack_ns,0.020921
rbs_slice,synth_cells,17206
rbs_slice,timed_endpoints,21520
rbs_slice,wire_length_um,169195
rbs_slice_b1,bench_drain_cycles,1023
rbs_slice_b1,cell_area_um2,3898.81
rbs_slice_b1,core_area_um2,14061.5
rbs_slice_b1,die_area_um2,14356
rbs_slice_b1,excepted_endpoints,4
rbs_slice_b1,exceptions,8
rbs_slice_b1,hold_slack_ns,0.011351
rbs_slice_b1,max_delays_ns,0.938
rbs_slice_b1,period_ns,0.938
rbs_slice_b1,power_mw,42.4173
rbs_slice_b1,setup_slack_ns,0.020919
rbs_slice_b1,synth_cells,17206
rbs_slice_b1,timed_endpoints,21520
rbs_slice_b1,wire_length_um,169202
rbs_slice_c0,bench_drain_cycles,1023
rbs_slice_c0,cell_area_um2,3982.15
rbs_slice_c0,core_area_um2,14061.5
rbs_slice_c0,die_area_um2,14356
rbs_slice_c0,excepted_endpoints,4
rbs_slice_c0,exceptions,8
rbs_slice_c0,hold_slack_ns,0.009996
rbs_slice_c0,max_delays_ns,0.833
rbs_slice_c0,period_ns,0.833
rbs_slice_c0,power_mw,47.8533
rbs_slice_c0,setup_slack_ns,0.020592
rbs_slice_c0,synth_cells,17346
rbs_slice_c0,timed_endpoints,21504
rbs_slice_c0,wire_length_um,183647
rbs_top,bench_drain_cycles,1023
rbs_top,cell_area_um2,3479.15
rbs_top,core_area_um2,96379.8
rbs_top,die_area_um2,97167
rbs_top,excepted_endpoints,32
rbs_top,exceptions,16
rbs_top,hold_slack_ns,0.008901
rbs_top,max_delays_ns,0.938
rbs_top,period_ns,0.938
rbs_top,power_mw,208.284
rbs_top,setup_slack_ns,0.035981
rbs_top,synth_cells,6719
rbs_top,timed_endpoints,16442
rbs_top,wire_length_um,458542
rbs_top_b1,bench_drain_cycles,1023
rbs_top_b1,cell_area_um2,3490.92
rbs_top_b1,core_area_um2,96379.8
rbs_top_b1,die_area_um2,97167
rbs_top_b1,excepted_endpoints,32
rbs_top_b1,exceptions,16
rbs_top_b1,hold_slack_ns,0.003868
rbs_top_b1,max_delays_ns,0.938
rbs_top_b1,period_ns,0.938
rbs_top_b1,power_mw,208.289
rbs_top_b1,setup_slack_ns,0.039138
rbs_top_b1,synth_cells,6719
rbs_top_b1,timed_endpoints,16442
rbs_top_b1,wire_length_um,459535
rbs_top_c0,bench_drain_cycles,1023
rbs_top_c0,cell_area_um2,3768.87
rbs_top_c0,core_area_um2,96379.8
rbs_top_c0,die_area_um2,97167
rbs_top_c0,excepted_endpoints,32
rbs_top_c0,exceptions,16
rbs_top_c0,hold_slack_ns,0.000586
rbs_top_c0,max_delays_ns,0.833
rbs_top_c0,period_ns,0.833
rbs_top_c0,power_mw,235.692
rbs_top_c0,setup_slack_ns,0.007362
rbs_top_c0,synth_cells,6825
rbs_top_c0,timed_endpoints,16554
rbs_top_c0,wire_length_um,482037
