name,figure,value
kalyke_ifs,bench_block_interval_cycles,471
kalyke_ifs,bench_lanes,4
kalyke_ifs,bench_result_latency_cycles,496
kalyke_ifs,block_interval_margin_cycles,9
kalyke_ifs,cell_area_um2,6272.35
kalyke_ifs,core_area_um2,16975.8
kalyke_ifs,die_area_um2,17559.5
kalyke_ifs,excepted_endpoints,272
kalyke_ifs,exceptions,11
kalyke_ifs,hold_slack_ns,0.007362
kalyke_ifs,max_delays_ns,0.889
kalyke_ifs,period_ns,0.889
kalyke_ifs,power_mw,47.6181
kalyke_ifs,result_latency_margin_cycles,24
kalyke_ifs,setup_slack_ns,0.015142
kalyke_ifs,synth_cells,40739
kalyke_ifs,timed_endpoints,16980
kalyke_ifs,wire_length_um,229420
kalyke_ifs_eco,bench_block_interval_cycles,471
kalyke_ifs_eco,bench_lanes,4
kalyke_ifs_eco,bench_result_latency_cycles,496
kalyke_ifs_eco,block_interval_margin_cycles,9
kalyke_ifs_eco,cell_area_um2,6274.49
kalyke_ifs_eco,core_area_um2,16975.8
kalyke_ifs_eco,die_area_um2,17559.5
kalyke_ifs_eco,excepted_endpoints,272
kalyke_ifs_eco,exceptions,11
kalyke_ifs_eco,hold_slack_ns,0.007369
kalyke_ifs_eco,max_delays_ns,0.889
kalyke_ifs_eco,period_ns,0.889
kalyke_ifs_eco,power_mw,47.6179
kalyke_ifs_eco,result_latency_margin_cycles,24
kalyke_ifs_eco,setup_slack_ns,0.015286
kalyke_ifs_eco,synth_cells,40739
kalyke_ifs_eco,timed_endpoints,16980
kalyke_ifs_eco,wire_length_um,229279
