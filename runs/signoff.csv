name,figure,value
filter_bypass,bench_pairs_per_cycle,1
filter_bypass,cell_area_um2,7282.55
filter_bypass,core_area_um2,25218.5
filter_bypass,die_area_um2,26669.2
filter_bypass,excepted_endpoints,0
filter_bypass,exceptions,1
filter_bypass,hold_slack_ns,0.003942
filter_bypass,period_ns,0.941
filter_bypass,power_mw,33.2292
filter_bypass,setup_slack_ns,0.005148
filter_bypass,synth_cells,46195
filter_bypass,timed_endpoints,27720
filter_bypass,wire_length_um,325511
jewelry_cfm,bench_pairs_per_cycle,1
jewelry_cfm,cell_area_um2,7516.85
jewelry_cfm,core_area_um2,25218.5
jewelry_cfm,die_area_um2,26669.2
jewelry_cfm,excepted_endpoints,0
jewelry_cfm,exceptions,1
jewelry_cfm,hold_slack_ns,0.003316
jewelry_cfm,period_ns,0.941
jewelry_cfm,power_mw,34.1491
jewelry_cfm,setup_slack_ns,0.0671
jewelry_cfm,synth_cells,46685
jewelry_cfm,timed_endpoints,28988
jewelry_cfm,wire_length_um,318594
jewelry_cfm_1125,bench_pairs_per_cycle,1
jewelry_cfm_1125,cell_area_um2,7516.85
jewelry_cfm_1125,core_area_um2,25218.5
jewelry_cfm_1125,die_area_um2,26669.2
jewelry_cfm_1125,excepted_endpoints,0
jewelry_cfm_1125,exceptions,1
jewelry_cfm_1125,hold_slack_ns,0.003316
jewelry_cfm_1125,period_ns,0.888
jewelry_cfm_1125,power_mw,36.2955
jewelry_cfm_1125,setup_slack_ns,0.0141
jewelry_cfm_1125,synth_cells,46685
jewelry_cfm_1125,timed_endpoints,28988
jewelry_cfm_1125,wire_length_um,318594
