name,figure,value
ttag_tile,bench_cycles_per_crossing,28
ttag_tile,bench_latency_cycles,62
ttag_tile,bench_traffic_end_ns,243956
ttag_tile,bench_traffic_start_ns,242267
ttag_tile,bench_triplets_per_crossing,220
ttag_tile,cell_area_um2,4282.04
ttag_tile,core_area_um2,6496.38
ttag_tile,die_area_um2,6858.9
ttag_tile,excepted_endpoints,336
ttag_tile,exceptions,4
ttag_tile,hold_slack_ns,0.016294
ttag_tile,max_delays_ns,10.891
ttag_tile,period_ns,0.891
ttag_tile,power_mw,15.3389
ttag_tile,setup_slack_ns,0.103406
ttag_tile,synth_cells,28161
ttag_tile,timed_endpoints,27680
ttag_tile,wire_length_um,112011
ttag_top,bench_cycles_per_crossing,28
ttag_top,bench_latency_cycles,62
ttag_top,bench_traffic_end_ns,243956
ttag_top,bench_traffic_start_ns,242267
ttag_top,bench_triplets_per_crossing,220
ttag_top,cell_area_um2,8415.37
ttag_top,core_area_um2,104163
ttag_top,die_area_um2,106276
ttag_top,excepted_endpoints,330
ttag_top,exceptions,4
ttag_top,hold_slack_ns,0.003344
ttag_top,max_delays_ns,0.891
ttag_top,period_ns,0.891
ttag_top,power_mw,168.251
ttag_top,setup_slack_ns,0.005022
ttag_top,synth_cells,50118
ttag_top,timed_endpoints,59558
ttag_top,wire_length_um,702542
