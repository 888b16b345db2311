name,figure,value
kalyke_ifs,bench_block_interval_cycles,471
kalyke_ifs,bench_lanes,4
kalyke_ifs,bench_result_latency_cycles,496
kalyke_ifs,block_interval_margin_cycles,9
kalyke_ifs,cell_area_um2,6323.24
kalyke_ifs,core_area_um2,16975.8
kalyke_ifs,die_area_um2,17559.5
kalyke_ifs,excepted_endpoints,274
kalyke_ifs,exceptions,11
kalyke_ifs,hold_slack_ns,0.00871
kalyke_ifs,max_delays_ns,0.889
kalyke_ifs,period_ns,0.889
kalyke_ifs,power_mw,52.4451
kalyke_ifs,result_latency_margin_cycles,24
kalyke_ifs,setup_slack_ns,0.065222
kalyke_ifs,synth_cells,40423
kalyke_ifs,timed_endpoints,17204
kalyke_ifs,wire_length_um,225964
kalyke_ifs_1g25,bench_block_interval_cycles,471
kalyke_ifs_1g25,bench_lanes,4
kalyke_ifs_1g25,bench_result_latency_cycles,496
kalyke_ifs_1g25,block_interval_margin_cycles,9
kalyke_ifs_1g25,cell_area_um2,6323.24
kalyke_ifs_1g25,core_area_um2,16975.8
kalyke_ifs_1g25,die_area_um2,17559.5
kalyke_ifs_1g25,excepted_endpoints,274
kalyke_ifs_1g25,exceptions,11
kalyke_ifs_1g25,hold_slack_ns,0.00871
kalyke_ifs_1g25,max_delays_ns,0.8
kalyke_ifs_1g25,period_ns,0.8
kalyke_ifs_1g25,power_mw,54.9315
kalyke_ifs_1g25,result_latency_margin_cycles,24
kalyke_ifs_1g25,setup_slack_ns,0.033558
kalyke_ifs_1g25,synth_cells,40423
kalyke_ifs_1g25,timed_endpoints,17204
kalyke_ifs_1g25,wire_length_um,225964
kalyke_ifs_eco,bench_block_interval_cycles,471
kalyke_ifs_eco,bench_lanes,4
kalyke_ifs_eco,bench_result_latency_cycles,496
kalyke_ifs_eco,block_interval_margin_cycles,9
kalyke_ifs_eco,cell_area_um2,6323.24
kalyke_ifs_eco,core_area_um2,16975.8
kalyke_ifs_eco,die_area_um2,17559.5
kalyke_ifs_eco,excepted_endpoints,274
kalyke_ifs_eco,exceptions,11
kalyke_ifs_eco,hold_slack_ns,0.008291
kalyke_ifs_eco,max_delays_ns,0.889
kalyke_ifs_eco,period_ns,0.889
kalyke_ifs_eco,power_mw,52.446
kalyke_ifs_eco,result_latency_margin_cycles,24
kalyke_ifs_eco,setup_slack_ns,0.064373
kalyke_ifs_eco,synth_cells,40003
kalyke_ifs_eco,timed_endpoints,17210
kalyke_ifs_eco,wire_length_um,226407
kalyke_ifs_eco_1g25,bench_block_interval_cycles,471
kalyke_ifs_eco_1g25,bench_lanes,4
kalyke_ifs_eco_1g25,bench_result_latency_cycles,496
kalyke_ifs_eco_1g25,block_interval_margin_cycles,9
kalyke_ifs_eco_1g25,cell_area_um2,6323.24
kalyke_ifs_eco_1g25,core_area_um2,16975.8
kalyke_ifs_eco_1g25,die_area_um2,17559.5
kalyke_ifs_eco_1g25,excepted_endpoints,274
kalyke_ifs_eco_1g25,exceptions,11
kalyke_ifs_eco_1g25,hold_slack_ns,0.008291
kalyke_ifs_eco_1g25,max_delays_ns,0.8
kalyke_ifs_eco_1g25,period_ns,0.8
kalyke_ifs_eco_1g25,power_mw,54.9325
kalyke_ifs_eco_1g25,result_latency_margin_cycles,24
kalyke_ifs_eco_1g25,setup_slack_ns,0.033373
kalyke_ifs_eco_1g25,synth_cells,40003
kalyke_ifs_eco_1g25,timed_endpoints,17210
kalyke_ifs_eco_1g25,wire_length_um,226407
