name,figure,value
naartjie_tl1-base,bench_hit_latency_cycles,10
naartjie_tl1-base,bench_hit_quads_per_kcycle,1000
naartjie_tl1-base,cell_area_um2,1323.51
naartjie_tl1-base,core_area_um2,69282.4
naartjie_tl1-base,die_area_um2,69942.2
naartjie_tl1-base,excepted_endpoints,0
naartjie_tl1-base,exceptions,4
naartjie_tl1-base,hold_slack_ns,0.000588
naartjie_tl1-base,period_ns,1.176
naartjie_tl1-base,power_mw,283.544
naartjie_tl1-base,setup_slack_ns,0.02134
naartjie_tl1-base,synth_cells,4229
naartjie_tl1-base,timed_endpoints,10988
naartjie_tl1-base,wire_length_um,167183
naartjie_tl1-final,bench_hit_latency_cycles,10
naartjie_tl1-final,bench_hit_quads_per_kcycle,1000
naartjie_tl1-final,cell_area_um2,1273.99
naartjie_tl1-final,core_area_um2,69282.4
naartjie_tl1-final,die_area_um2,69942.2
naartjie_tl1-final,excepted_endpoints,0
naartjie_tl1-final,exceptions,4
naartjie_tl1-final,hold_slack_ns,0.004951
naartjie_tl1-final,period_ns,1.176
naartjie_tl1-final,power_mw,285.738
naartjie_tl1-final,setup_slack_ns,0.024088
naartjie_tl1-final,synth_cells,4226
naartjie_tl1-final,timed_endpoints,10988
naartjie_tl1-final,wire_length_um,164031
tl1_bank-base,bench_hit_latency_cycles,10
tl1_bank-base,bench_hit_quads_per_kcycle,1000
tl1_bank-base,cell_area_um2,3464.31
tl1_bank-base,core_area_um2,11578.9
tl1_bank-base,die_area_um2,12071.2
tl1_bank-base,excepted_endpoints,0
tl1_bank-base,exceptions,2
tl1_bank-base,hold_slack_ns,0.007023
tl1_bank-base,period_ns,1.176
tl1_bank-base,power_mw,64.0802
tl1_bank-base,setup_slack_ns,0.049723
tl1_bank-base,synth_cells,15076
tl1_bank-base,timed_endpoints,22558
tl1_bank-base,wire_length_um,195822
tl1_bank-final,bench_hit_latency_cycles,10
tl1_bank-final,bench_hit_quads_per_kcycle,1000
tl1_bank-final,cell_area_um2,3716.86
tl1_bank-final,core_area_um2,11578.9
tl1_bank-final,die_area_um2,12071.2
tl1_bank-final,excepted_endpoints,0
tl1_bank-final,exceptions,2
tl1_bank-final,hold_slack_ns,0.007
tl1_bank-final,period_ns,1.176
tl1_bank-final,power_mw,64.4878
tl1_bank-final,setup_slack_ns,0.102495
tl1_bank-final,synth_cells,16807
tl1_bank-final,timed_endpoints,22950
tl1_bank-final,wire_length_um,203451
tl1_hub-base,bench_hit_latency_cycles,10
tl1_hub-base,bench_hit_quads_per_kcycle,1000
tl1_hub-base,cell_area_um2,4253.02
tl1_hub-base,core_area_um2,6767.98
tl1_hub-base,die_area_um2,7291.31
tl1_hub-base,excepted_endpoints,0
tl1_hub-base,exceptions,2
tl1_hub-base,hold_slack_ns,0.009423
tl1_hub-base,period_ns,1.176
tl1_hub-base,power_mw,24.3866
tl1_hub-base,setup_slack_ns,0.137063
tl1_hub-base,synth_cells,15173
tl1_hub-base,timed_endpoints,29898
tl1_hub-base,wire_length_um,213051
tl1_hub-final,bench_hit_latency_cycles,10
tl1_hub-final,bench_hit_quads_per_kcycle,1000
tl1_hub-final,cell_area_um2,4253.02
tl1_hub-final,core_area_um2,6767.98
tl1_hub-final,die_area_um2,7291.31
tl1_hub-final,excepted_endpoints,0
tl1_hub-final,exceptions,2
tl1_hub-final,hold_slack_ns,0.009423
tl1_hub-final,period_ns,1.176
tl1_hub-final,power_mw,24.8735
tl1_hub-final,setup_slack_ns,0.137063
tl1_hub-final,synth_cells,15173
tl1_hub-final,timed_endpoints,29898
tl1_hub-final,wire_length_um,213051
