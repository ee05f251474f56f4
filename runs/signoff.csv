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
