name,figure,value
naartjie_tl1-950,bench_hit_latency_cycles,10
naartjie_tl1-950,bench_hit_quads_per_kcycle,1000
naartjie_tl1-950,cell_area_um2,1394.17
naartjie_tl1-950,core_area_um2,69282.4
naartjie_tl1-950,die_area_um2,69942.2
naartjie_tl1-950,excepted_endpoints,0
naartjie_tl1-950,exceptions,4
naartjie_tl1-950,hold_slack_ns,0.003434
naartjie_tl1-950,period_ns,1.0526
naartjie_tl1-950,power_mw,320.219
naartjie_tl1-950,setup_slack_ns,0.014414
naartjie_tl1-950,synth_cells,4248
naartjie_tl1-950,timed_endpoints,10988
naartjie_tl1-950,wire_length_um,168108
naartjie_tl1-base,bench_hit_latency_cycles,10
naartjie_tl1-base,bench_hit_quads_per_kcycle,1000
naartjie_tl1-base,cell_area_um2,1533.22
naartjie_tl1-base,core_area_um2,69282.4
naartjie_tl1-base,die_area_um2,69942.2
naartjie_tl1-base,excepted_endpoints,0
naartjie_tl1-base,exceptions,4
naartjie_tl1-base,hold_slack_ns,0.012298
naartjie_tl1-base,period_ns,1.176
naartjie_tl1-base,power_mw,284.913
naartjie_tl1-base,setup_slack_ns,0.007832
naartjie_tl1-base,synth_cells,4229
naartjie_tl1-base,timed_endpoints,10988
naartjie_tl1-base,wire_length_um,174335
naartjie_tl1-eco1,bench_hit_latency_cycles,10
naartjie_tl1-eco1,bench_hit_quads_per_kcycle,1000
naartjie_tl1-eco1,cell_area_um2,1577.95
naartjie_tl1-eco1,core_area_um2,69282.4
naartjie_tl1-eco1,die_area_um2,69942.2
naartjie_tl1-eco1,excepted_endpoints,0
naartjie_tl1-eco1,exceptions,4
naartjie_tl1-eco1,hold_slack_ns,0.010641
naartjie_tl1-eco1,period_ns,1.176
naartjie_tl1-eco1,power_mw,287.148
naartjie_tl1-eco1,setup_slack_ns,0.009713
naartjie_tl1-eco1,synth_cells,4248
naartjie_tl1-eco1,timed_endpoints,10992
naartjie_tl1-eco1,wire_length_um,175267
naartjie_tl1-final,bench_hit_latency_cycles,10
naartjie_tl1-final,bench_hit_quads_per_kcycle,1000
naartjie_tl1-final,cell_area_um2,1577.95
naartjie_tl1-final,core_area_um2,69282.4
naartjie_tl1-final,die_area_um2,69942.2
naartjie_tl1-final,excepted_endpoints,0
naartjie_tl1-final,exceptions,4
naartjie_tl1-final,hold_slack_ns,0.01339
naartjie_tl1-final,period_ns,1.176
naartjie_tl1-final,power_mw,287.144
naartjie_tl1-final,setup_slack_ns,0.013098
naartjie_tl1-final,synth_cells,4226
naartjie_tl1-final,timed_endpoints,10988
naartjie_tl1-final,wire_length_um,174427
naartjie_tl1-lp,bench_hit_latency_cycles,10
naartjie_tl1-lp,bench_hit_quads_per_kcycle,1000
naartjie_tl1-lp,cell_area_um2,1353.97
naartjie_tl1-lp,core_area_um2,69282.4
naartjie_tl1-lp,die_area_um2,69942.2
naartjie_tl1-lp,excepted_endpoints,0
naartjie_tl1-lp,exceptions,4
naartjie_tl1-lp,hold_slack_ns,0.005679
naartjie_tl1-lp,period_ns,1.176
naartjie_tl1-lp,power_mw,235.001
naartjie_tl1-lp,setup_slack_ns,0.057528
naartjie_tl1-lp,synth_cells,4192
naartjie_tl1-lp,timed_endpoints,10992
naartjie_tl1-lp,wire_length_um,166558
tl1_bank-950,bench_hit_latency_cycles,10
tl1_bank-950,bench_hit_quads_per_kcycle,1000
tl1_bank-950,cell_area_um2,3773.1
tl1_bank-950,core_area_um2,11578.9
tl1_bank-950,die_area_um2,12071.2
tl1_bank-950,excepted_endpoints,0
tl1_bank-950,exceptions,2
tl1_bank-950,hold_slack_ns,0.009663
tl1_bank-950,period_ns,1.0526
tl1_bank-950,power_mw,72.0157
tl1_bank-950,setup_slack_ns,0.046541
tl1_bank-950,synth_cells,16807
tl1_bank-950,timed_endpoints,22950
tl1_bank-950,wire_length_um,212204
tl1_bank-base,bench_hit_latency_cycles,10
tl1_bank-base,bench_hit_quads_per_kcycle,1000
tl1_bank-base,cell_area_um2,3586.59
tl1_bank-base,core_area_um2,11578.9
tl1_bank-base,die_area_um2,12071.2
tl1_bank-base,excepted_endpoints,0
tl1_bank-base,exceptions,2
tl1_bank-base,hold_slack_ns,0.008843
tl1_bank-base,period_ns,1.176
tl1_bank-base,power_mw,64.2103
tl1_bank-base,setup_slack_ns,0.119423
tl1_bank-base,synth_cells,15076
tl1_bank-base,timed_endpoints,22558
tl1_bank-base,wire_length_um,197229
tl1_bank-final,bench_hit_latency_cycles,10
tl1_bank-final,bench_hit_quads_per_kcycle,1000
tl1_bank-final,cell_area_um2,3792.86
tl1_bank-final,core_area_um2,11578.9
tl1_bank-final,die_area_um2,12071.2
tl1_bank-final,excepted_endpoints,0
tl1_bank-final,exceptions,2
tl1_bank-final,hold_slack_ns,0.008675
tl1_bank-final,period_ns,1.176
tl1_bank-final,power_mw,64.6093
tl1_bank-final,setup_slack_ns,0.102786
tl1_bank-final,synth_cells,16807
tl1_bank-final,timed_endpoints,22950
tl1_bank-final,wire_length_um,215781
tl1_bank-lp,bench_hit_latency_cycles,10
tl1_bank-lp,bench_hit_quads_per_kcycle,1000
tl1_bank-lp,cell_area_um2,3831.36
tl1_bank-lp,core_area_um2,11578.9
tl1_bank-lp,die_area_um2,12071.2
tl1_bank-lp,excepted_endpoints,0
tl1_bank-lp,exceptions,2
tl1_bank-lp,hold_slack_ns,0.010608
tl1_bank-lp,period_ns,1.176
tl1_bank-lp,power_mw,52.7452
tl1_bank-lp,setup_slack_ns,0.140609
tl1_bank-lp,synth_cells,16815
tl1_bank-lp,timed_endpoints,22966
tl1_bank-lp,wire_length_um,206444
tl1_hub-950,bench_hit_latency_cycles,10
tl1_hub-950,bench_hit_quads_per_kcycle,1000
tl1_hub-950,cell_area_um2,4495.47
tl1_hub-950,core_area_um2,6767.98
tl1_hub-950,die_area_um2,7291.31
tl1_hub-950,excepted_endpoints,0
tl1_hub-950,exceptions,2
tl1_hub-950,hold_slack_ns,0.007507
tl1_hub-950,period_ns,1.0526
tl1_hub-950,power_mw,28.4353
tl1_hub-950,setup_slack_ns,0.07025
tl1_hub-950,synth_cells,15185
tl1_hub-950,timed_endpoints,29898
tl1_hub-950,wire_length_um,215445
tl1_hub-base,bench_hit_latency_cycles,10
tl1_hub-base,bench_hit_quads_per_kcycle,1000
tl1_hub-base,cell_area_um2,4334.39
tl1_hub-base,core_area_um2,6767.98
tl1_hub-base,die_area_um2,7291.31
tl1_hub-base,excepted_endpoints,0
tl1_hub-base,exceptions,2
tl1_hub-base,hold_slack_ns,0.007643
tl1_hub-base,period_ns,1.176
tl1_hub-base,power_mw,24.5407
tl1_hub-base,setup_slack_ns,0.082842
tl1_hub-base,synth_cells,15173
tl1_hub-base,timed_endpoints,29898
tl1_hub-base,wire_length_um,215886
tl1_hub-final,bench_hit_latency_cycles,10
tl1_hub-final,bench_hit_quads_per_kcycle,1000
tl1_hub-final,cell_area_um2,4334.39
tl1_hub-final,core_area_um2,6767.98
tl1_hub-final,die_area_um2,7291.31
tl1_hub-final,excepted_endpoints,0
tl1_hub-final,exceptions,2
tl1_hub-final,hold_slack_ns,0.007643
tl1_hub-final,period_ns,1.176
tl1_hub-final,power_mw,25.0323
tl1_hub-final,setup_slack_ns,0.082842
tl1_hub-final,synth_cells,15173
tl1_hub-final,timed_endpoints,29898
tl1_hub-final,wire_length_um,215886
tl1_hub-lp,bench_hit_latency_cycles,10
tl1_hub-lp,bench_hit_quads_per_kcycle,1000
tl1_hub-lp,cell_area_um2,4327.68
tl1_hub-lp,core_area_um2,6767.98
tl1_hub-lp,die_area_um2,7291.31
tl1_hub-lp,excepted_endpoints,0
tl1_hub-lp,exceptions,2
tl1_hub-lp,hold_slack_ns,0.008755
tl1_hub-lp,period_ns,1.176
tl1_hub-lp,power_mw,20.7283
tl1_hub-lp,setup_slack_ns,0.101061
tl1_hub-lp,synth_cells,15177
tl1_hub-lp,timed_endpoints,29906
tl1_hub-lp,wire_length_um,217604
