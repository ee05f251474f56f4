name,figure,value
eca_slice,bench_chunk_cycles,261
eca_slice,bench_sector_latency,8
eca_slice,cell_area_um2,4019.94
eca_slice,core_area_um2,13489.5
eca_slice,die_area_um2,13999.4
eca_slice,excepted_endpoints,4
eca_slice,exceptions,4
eca_slice,hold_slack_ns,0.009295
eca_slice,max_delays_ns,1
eca_slice,period_ns,1
eca_slice,power_mw,71.6823
eca_slice,setup_slack_ns,0.090678
eca_slice,synth_cells,21013
eca_slice,timed_endpoints,21765
eca_slice,wire_length_um,220746
eca_slice_1100,bench_chunk_cycles,261
eca_slice_1100,bench_sector_latency,8
eca_slice_1100,cell_area_um2,4087.34
eca_slice_1100,core_area_um2,13489.5
eca_slice_1100,die_area_um2,13999.4
eca_slice_1100,excepted_endpoints,4
eca_slice_1100,exceptions,4
eca_slice_1100,hold_slack_ns,0.002692
eca_slice_1100,max_delays_ns,0.909
eca_slice_1100,period_ns,0.909
eca_slice_1100,power_mw,78.5818
eca_slice_1100,setup_slack_ns,0.034767
eca_slice_1100,synth_cells,21206
eca_slice_1100,timed_endpoints,21765
eca_slice_1100,wire_length_um,219434
eca_slice_1100lp,bench_chunk_cycles,261
eca_slice_1100lp,bench_sector_latency,8
eca_slice_1100lp,cell_area_um2,4010.45
eca_slice_1100lp,core_area_um2,13489.5
eca_slice_1100lp,die_area_um2,13999.4
eca_slice_1100lp,excepted_endpoints,4
eca_slice_1100lp,exceptions,4
eca_slice_1100lp,hold_slack_ns,0.010398
eca_slice_1100lp,max_delays_ns,0.909
eca_slice_1100lp,period_ns,0.909
eca_slice_1100lp,power_mw,74.3818
eca_slice_1100lp,setup_slack_ns,0.035894
eca_slice_1100lp,stdcell_power_mw,18.0066
eca_slice_1100lp,synth_cells,20810
eca_slice_1100lp,timed_endpoints,21781
eca_slice_1100lp,wire_length_um,211526
eca_slice_spares,bench_chunk_cycles,261
eca_slice_spares,bench_sector_latency,8
eca_slice_spares,cell_area_um2,4075.61
eca_slice_spares,core_area_um2,13489.5
eca_slice_spares,die_area_um2,13999.4
eca_slice_spares,excepted_endpoints,4
eca_slice_spares,exceptions,4
eca_slice_spares,hold_slack_ns,0.009296
eca_slice_spares,max_delays_ns,1
eca_slice_spares,period_ns,1
eca_slice_spares,power_mw,71.6828
eca_slice_spares,setup_slack_ns,0.090565
eca_slice_spares,synth_cells,21013
eca_slice_spares,timed_endpoints,21765
eca_slice_spares,wire_length_um,220891
eca_top,bench_chunk_cycles,261
eca_top,bench_sector_latency,8
eca_top,cell_area_um2,4528.53
eca_top,core_area_um2,81939.5
eca_top,die_area_um2,83193.7
eca_top,excepted_endpoints,2200
eca_top,exceptions,10
eca_top,hold_slack_ns,0.009947
eca_top,max_delays_ns,13.5
eca_top,period_ns,1
eca_top,power_mw,312.448
eca_top,setup_slack_ns,0.030183
eca_top,synth_cells,18845
eca_top,timed_endpoints,34226
eca_top,wire_length_um,529685
eca_top_1100,bench_chunk_cycles,261
eca_top_1100,bench_sector_latency,8
eca_top_1100,cell_area_um2,4836.27
eca_top_1100,core_area_um2,81939.5
eca_top_1100,die_area_um2,83193.7
eca_top_1100,excepted_endpoints,2200
eca_top_1100,exceptions,10
eca_top_1100,hold_slack_ns,0.009776
eca_top_1100,max_delays_ns,13.409
eca_top_1100,period_ns,0.909
eca_top_1100,power_mw,343.172
eca_top_1100,setup_slack_ns,0.014505
eca_top_1100,synth_cells,19142
eca_top_1100,timed_endpoints,34226
eca_top_1100,wire_length_um,535543
eca_top_1100lp,bench_chunk_cycles,261
eca_top_1100lp,bench_sector_latency,8
eca_top_1100lp,cell_area_um2,4655.58
eca_top_1100lp,core_area_um2,81939.5
eca_top_1100lp,die_area_um2,83193.7
eca_top_1100lp,excepted_endpoints,2200
eca_top_1100lp,exceptions,10
eca_top_1100lp,hold_slack_ns,0.007577
eca_top_1100lp,max_delays_ns,13.409
eca_top_1100lp,period_ns,0.909
eca_top_1100lp,power_mw,319.904
eca_top_1100lp,setup_slack_ns,0.02889
eca_top_1100lp,stdcell_power_mw,13.3193
eca_top_1100lp,synth_cells,19007
eca_top_1100lp,timed_endpoints,34230
eca_top_1100lp,wire_length_um,534815
eca_top_1100lp_eco3,bench_chunk_cycles,261
eca_top_1100lp_eco3,bench_sector_latency,8
eca_top_1100lp_eco3,cell_area_um2,4658.95
eca_top_1100lp_eco3,core_area_um2,81939.5
eca_top_1100lp_eco3,die_area_um2,83193.7
eca_top_1100lp_eco3,excepted_endpoints,2200
eca_top_1100lp_eco3,exceptions,10
eca_top_1100lp_eco3,hold_slack_ns,0.007577
eca_top_1100lp_eco3,max_delays_ns,13.409
eca_top_1100lp_eco3,period_ns,0.909
eca_top_1100lp_eco3,power_mw,319.905
eca_top_1100lp_eco3,setup_slack_ns,0.029785
eca_top_1100lp_eco3,stdcell_power_mw,13.3196
eca_top_1100lp_eco3,synth_cells,19025
eca_top_1100lp_eco3,timed_endpoints,34230
eca_top_1100lp_eco3,wire_length_um,534977
eca_top_eco1,bench_chunk_cycles,261
eca_top_eco1,bench_sector_latency,8
eca_top_eco1,cell_area_um2,4565.57
eca_top_eco1,core_area_um2,81939.5
eca_top_eco1,die_area_um2,83193.7
eca_top_eco1,excepted_endpoints,2200
eca_top_eco1,exceptions,10
eca_top_eco1,hold_slack_ns,0.009947
eca_top_eco1,max_delays_ns,13.5
eca_top_eco1,period_ns,1
eca_top_eco1,power_mw,312.456
eca_top_eco1,setup_slack_ns,0.026105
eca_top_eco1,synth_cells,18920
eca_top_eco1,timed_endpoints,34226
eca_top_eco1,wire_length_um,532937
eca_top_eco2,bench_chunk_cycles,261
eca_top_eco2,bench_sector_latency,8
eca_top_eco2,cell_area_um2,4628.49
eca_top_eco2,core_area_um2,81939.5
eca_top_eco2,die_area_um2,83193.7
eca_top_eco2,excepted_endpoints,2200
eca_top_eco2,exceptions,10
eca_top_eco2,hold_slack_ns,0.009946
eca_top_eco2,max_delays_ns,13.5
eca_top_eco2,period_ns,1
eca_top_eco2,power_mw,312.458
eca_top_eco2,setup_slack_ns,0.026105
eca_top_eco2,synth_cells,19222
eca_top_eco2,timed_endpoints,34226
eca_top_eco2,wire_length_um,533226
eca_top_eco3,bench_chunk_cycles,261
eca_top_eco3,bench_sector_latency,8
eca_top_eco3,cell_area_um2,4631.86
eca_top_eco3,core_area_um2,81939.5
eca_top_eco3,die_area_um2,83193.7
eca_top_eco3,excepted_endpoints,2200
eca_top_eco3,exceptions,10
eca_top_eco3,hold_slack_ns,0.009946
eca_top_eco3,max_delays_ns,13.5
eca_top_eco3,period_ns,1
eca_top_eco3,power_mw,312.459
eca_top_eco3,setup_slack_ns,0.026051
eca_top_eco3,synth_cells,18908
eca_top_eco3,timed_endpoints,34226
eca_top_eco3,wire_length_um,533406
eca_top_spares,bench_chunk_cycles,261
eca_top_spares,bench_sector_latency,8
eca_top_spares,cell_area_um2,4628.49
eca_top_spares,core_area_um2,81939.5
eca_top_spares,die_area_um2,83193.7
eca_top_spares,excepted_endpoints,2200
eca_top_spares,exceptions,10
eca_top_spares,hold_slack_ns,0.009946
eca_top_spares,max_delays_ns,13.5
eca_top_spares,period_ns,1
eca_top_spares,power_mw,312.458
eca_top_spares,setup_slack_ns,0.026105
eca_top_spares,synth_cells,18920
eca_top_spares,timed_endpoints,34226
eca_top_spares,wire_length_um,533095
