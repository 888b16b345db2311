name,figure,value
kalyke_ifs,bench_block_interval_cycles,471
kalyke_ifs,bench_lanes,4
kalyke_ifs,bench_result_latency_cycles,496
kalyke_ifs,block_interval_margin_cycles,9
kalyke_ifs,cell_area_um2,6166.29
kalyke_ifs,core_area_um2,16975.8
kalyke_ifs,die_area_um2,17559.5
kalyke_ifs,excepted_endpoints,272
kalyke_ifs,exceptions,11
kalyke_ifs,hold_slack_ns,0.005779
kalyke_ifs,max_delays_ns,0.889
kalyke_ifs,period_ns,0.889
kalyke_ifs,power_mw,24.8323
kalyke_ifs,result_latency_margin_cycles,24
kalyke_ifs,setup_slack_ns,0.082729
kalyke_ifs,synth_cells,39852
kalyke_ifs,timed_endpoints,17067
kalyke_ifs,wire_length_um,219211
kalyke_ifs_1g25,bench_block_interval_cycles,471
kalyke_ifs_1g25,bench_lanes,4
kalyke_ifs_1g25,bench_result_latency_cycles,496
kalyke_ifs_1g25,block_interval_margin_cycles,9
kalyke_ifs_1g25,cell_area_um2,6166.29
kalyke_ifs_1g25,core_area_um2,16975.8
kalyke_ifs_1g25,die_area_um2,17559.5
kalyke_ifs_1g25,excepted_endpoints,272
kalyke_ifs_1g25,exceptions,11
kalyke_ifs_1g25,hold_slack_ns,0.005779
kalyke_ifs_1g25,max_delays_ns,0.8
kalyke_ifs_1g25,period_ns,0.8
kalyke_ifs_1g25,power_mw,27.2331
kalyke_ifs_1g25,result_latency_margin_cycles,24
kalyke_ifs_1g25,setup_slack_ns,0.038184
kalyke_ifs_1g25,synth_cells,39852
kalyke_ifs_1g25,timed_endpoints,17067
kalyke_ifs_1g25,wire_length_um,219211
