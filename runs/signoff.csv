name,figure,value
kalyke_ifs,bench_block_interval_cycles,471
kalyke_ifs,bench_lanes,4
kalyke_ifs,bench_result_latency_cycles,496
kalyke_ifs,block_interval_margin_cycles,9
kalyke_ifs,cell_area_um2,6106.05
kalyke_ifs,cell_power_mw,15.5936
kalyke_ifs,core_area_um2,16975.8
kalyke_ifs,die_area_um2,17559.5
kalyke_ifs,excepted_endpoints,272
kalyke_ifs,exceptions,11
kalyke_ifs,hold_slack_ns,0.005538
kalyke_ifs,max_delays_ns,0.889
kalyke_ifs,period_ns,0.889
kalyke_ifs,power_mw,24.5463
kalyke_ifs,result_latency_margin_cycles,24
kalyke_ifs,setup_slack_ns,0.003424
kalyke_ifs,synth_cells,40663
kalyke_ifs,timed_endpoints,17010
kalyke_ifs,wire_length_um,222254
