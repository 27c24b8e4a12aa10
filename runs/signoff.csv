name,figure,value
sdm_cluster,bench_decision_latency_cycles,5
sdm_cluster,bench_llr_latency_cycles,7
sdm_cluster,bench_symbols_per_cycle,200
sdm_cluster,cell_area_um2,3037.96
sdm_cluster,core_area_um2,88548
sdm_cluster,die_area_um2,90000
sdm_cluster,excepted_endpoints,17174
sdm_cluster,exceptions,16
sdm_cluster,hold_slack_ns,0.011551
sdm_cluster,max_delays_ns,10.9412
sdm_cluster,period_ns,0.94118
sdm_cluster,power_mw,154.354
sdm_cluster,setup_slack_ns,0.009094
sdm_cluster,synth_cells,12735
sdm_cluster,timed_endpoints,37467
sdm_cluster,wire_length_um,162926
sdm_cluster-supply_fault,bench_decision_latency_cycles,5
sdm_cluster-supply_fault,bench_llr_latency_cycles,7
sdm_cluster-supply_fault,bench_symbols_per_cycle,200
sdm_cluster-supply_fault,cell_area_um2,3037.96
sdm_cluster-supply_fault,core_area_um2,88548
sdm_cluster-supply_fault,die_area_um2,90000
sdm_cluster-supply_fault,excepted_endpoints,17176
sdm_cluster-supply_fault,exceptions,16
sdm_cluster-supply_fault,hold_slack_ns,0.011439
sdm_cluster-supply_fault,max_delays_ns,10.9412
sdm_cluster-supply_fault,period_ns,0.94118
sdm_cluster-supply_fault,power_mw,154.355
sdm_cluster-supply_fault,setup_slack_ns,0.009005
sdm_cluster-supply_fault,synth_cells,12737
sdm_cluster-supply_fault,timed_endpoints,37473
sdm_cluster-supply_fault,wire_length_um,163672
sdm_tile,bench_decision_latency_cycles,5
sdm_tile,bench_llr_latency_cycles,7
sdm_tile,bench_symbols_per_cycle,200
sdm_tile,cell_area_um2,4918.04
sdm_tile,core_area_um2,7448.63
sdm_tile,die_area_um2,7928.14
sdm_tile,excepted_endpoints,0
sdm_tile,exceptions,1
sdm_tile,hold_slack_ns,0.011798
sdm_tile,period_ns,0.94118
sdm_tile,power_mw,17.6556
sdm_tile,setup_slack_ns,0.022358
sdm_tile,synth_cells,32274
sdm_tile,timed_endpoints,17211
sdm_tile,wire_length_um,241499
