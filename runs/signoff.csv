name,figure,value
naartjie_tl1-base,bench_hit_latency_cycles,10
naartjie_tl1-base,bench_hit_quads_per_kcycle,1000
naartjie_tl1-base,cell_area_um2,1437.82
naartjie_tl1-base,core_area_um2,69282.4
naartjie_tl1-base,die_area_um2,69942.2
naartjie_tl1-base,excepted_endpoints,0
naartjie_tl1-base,exceptions,4
naartjie_tl1-base,hold_slack_ns,0.013883
naartjie_tl1-base,period_ns,1.176
naartjie_tl1-base,power_mw,283.449
naartjie_tl1-base,setup_slack_ns,0.014664
naartjie_tl1-base,synth_cells,4229
naartjie_tl1-base,timed_endpoints,10988
naartjie_tl1-base,wire_length_um,179668
tl1_bank-base,bench_hit_latency_cycles,10
tl1_bank-base,bench_hit_quads_per_kcycle,1000
tl1_bank-base,cell_area_um2,3458.55
tl1_bank-base,core_area_um2,11578.9
tl1_bank-base,die_area_um2,12071.2
tl1_bank-base,excepted_endpoints,0
tl1_bank-base,exceptions,2
tl1_bank-base,hold_slack_ns,0.007622
tl1_bank-base,period_ns,1.176
tl1_bank-base,power_mw,64.0798
tl1_bank-base,setup_slack_ns,0.04535
tl1_bank-base,synth_cells,15076
tl1_bank-base,timed_endpoints,22558
tl1_bank-base,wire_length_um,195920
tl1_hub-base,bench_hit_latency_cycles,10
tl1_hub-base,bench_hit_quads_per_kcycle,1000
tl1_hub-base,cell_area_um2,4150.44
tl1_hub-base,core_area_um2,6767.98
tl1_hub-base,die_area_um2,7291.31
tl1_hub-base,excepted_endpoints,0
tl1_hub-base,exceptions,2
tl1_hub-base,hold_slack_ns,0.009378
tl1_hub-base,period_ns,1.176
tl1_hub-base,power_mw,24.2694
tl1_hub-base,setup_slack_ns,0.137407
tl1_hub-base,synth_cells,15173
tl1_hub-base,timed_endpoints,29898
tl1_hub-base,wire_length_um,209986
