name,figure,value
sdm_cluster,bench_decision_latency_cycles,5
sdm_cluster,bench_llr_latency_cycles,7
sdm_cluster,bench_symbols_per_cycle,200
sdm_cluster,cell_area_um2,3264.9
sdm_cluster,core_area_um2,88548
sdm_cluster,die_area_um2,90000
sdm_cluster,excepted_endpoints,20116
sdm_cluster,exceptions,16
sdm_cluster,hold_slack_ns,0.004088
sdm_cluster,max_delays_ns,10.9412
sdm_cluster,period_ns,0.94118
sdm_cluster,power_mw,147.323
sdm_cluster,setup_slack_ns,0.069277
sdm_cluster,synth_cells,14001
sdm_cluster,timed_endpoints,40113
sdm_cluster,wire_length_um,160600
sdm_cluster_113gbd,bench_decision_latency_cycles,5
sdm_cluster_113gbd,bench_llr_latency_cycles,7
sdm_cluster_113gbd,bench_symbols_per_cycle,200
sdm_cluster_113gbd,cell_area_um2,3264.9
sdm_cluster_113gbd,core_area_um2,88548
sdm_cluster_113gbd,die_area_um2,90000
sdm_cluster_113gbd,excepted_endpoints,20116
sdm_cluster_113gbd,exceptions,16
sdm_cluster_113gbd,hold_slack_ns,0.004088
sdm_cluster_113gbd,max_delays_ns,10.8815
sdm_cluster_113gbd,period_ns,0.88154
sdm_cluster_113gbd,power_mw,157.111
sdm_cluster_113gbd,setup_slack_ns,0.009637
sdm_cluster_113gbd,synth_cells,14001
sdm_cluster_113gbd,timed_endpoints,40113
sdm_cluster_113gbd,wire_length_um,160600
sdm_tile,bench_decision_latency_cycles,5
sdm_tile,bench_llr_latency_cycles,7
sdm_tile,bench_symbols_per_cycle,200
sdm_tile,cell_area_um2,4994.87
sdm_tile,core_area_um2,7352.52
sdm_tile,die_area_um2,7830.86
sdm_tile,excepted_endpoints,0
sdm_tile,exceptions,1
sdm_tile,hold_slack_ns,0.010027
sdm_tile,period_ns,0.94118
sdm_tile,power_mw,16.5822
sdm_tile,setup_slack_ns,0.061462
sdm_tile,synth_cells,31990
sdm_tile,timed_endpoints,17238
sdm_tile,wire_length_um,248542
sdm_tile_113gbd,bench_decision_latency_cycles,5
sdm_tile_113gbd,bench_llr_latency_cycles,7
sdm_tile_113gbd,bench_symbols_per_cycle,200
sdm_tile_113gbd,cell_area_um2,4994.87
sdm_tile_113gbd,core_area_um2,7352.52
sdm_tile_113gbd,die_area_um2,7830.86
sdm_tile_113gbd,excepted_endpoints,0
sdm_tile_113gbd,exceptions,1
sdm_tile_113gbd,hold_slack_ns,0.010027
sdm_tile_113gbd,period_ns,0.88154
sdm_tile_113gbd,power_mw,17.6924
sdm_tile_113gbd,setup_slack_ns,0.02218
sdm_tile_113gbd,synth_cells,31990
sdm_tile_113gbd,timed_endpoints,17238
sdm_tile_113gbd,wire_length_um,248542
