name,figure,value
naartjie_tl1-950,bench_hit_latency_cycles,10
naartjie_tl1-950,bench_hit_quads_per_kcycle,1000
naartjie_tl1-950,cell_area_um2,1458.54
naartjie_tl1-950,core_area_um2,69282.4
naartjie_tl1-950,die_area_um2,69942.2
naartjie_tl1-950,excepted_endpoints,0
naartjie_tl1-950,exceptions,4
naartjie_tl1-950,hold_slack_ns,0.0113
naartjie_tl1-950,period_ns,1.0526
naartjie_tl1-950,power_mw,320.144
naartjie_tl1-950,setup_slack_ns,0.02144
naartjie_tl1-950,synth_cells,4248
naartjie_tl1-950,timed_endpoints,10988
naartjie_tl1-950,wire_length_um,171828
naartjie_tl1-base,bench_hit_latency_cycles,10
naartjie_tl1-base,bench_hit_quads_per_kcycle,1000
naartjie_tl1-base,cell_area_um2,1366.58
naartjie_tl1-base,core_area_um2,69282.4
naartjie_tl1-base,die_area_um2,69942.2
naartjie_tl1-base,excepted_endpoints,0
naartjie_tl1-base,exceptions,4
naartjie_tl1-base,hold_slack_ns,0.008965
naartjie_tl1-base,period_ns,1.176
naartjie_tl1-base,power_mw,285.502
naartjie_tl1-base,setup_slack_ns,0.038691
naartjie_tl1-base,synth_cells,4229
naartjie_tl1-base,timed_endpoints,10988
naartjie_tl1-base,wire_length_um,171409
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
naartjie_tl1-final,cell_area_um2,1417.31
naartjie_tl1-final,core_area_um2,69282.4
naartjie_tl1-final,die_area_um2,69942.2
naartjie_tl1-final,excepted_endpoints,0
naartjie_tl1-final,exceptions,4
naartjie_tl1-final,hold_slack_ns,0.008261
naartjie_tl1-final,period_ns,1.176
naartjie_tl1-final,power_mw,287.049
naartjie_tl1-final,setup_slack_ns,0.02285
naartjie_tl1-final,synth_cells,4226
naartjie_tl1-final,timed_endpoints,10988
naartjie_tl1-final,wire_length_um,171813
naartjie_tl1-lp,bench_hit_latency_cycles,10
naartjie_tl1-lp,bench_hit_quads_per_kcycle,1000
naartjie_tl1-lp,cell_area_um2,1374.79
naartjie_tl1-lp,core_area_um2,69282.4
naartjie_tl1-lp,die_area_um2,69942.2
naartjie_tl1-lp,excepted_endpoints,0
naartjie_tl1-lp,exceptions,4
naartjie_tl1-lp,hold_slack_ns,0.010295
naartjie_tl1-lp,period_ns,1.176
naartjie_tl1-lp,power_mw,235.396
naartjie_tl1-lp,setup_slack_ns,0.033151
naartjie_tl1-lp,synth_cells,4192
naartjie_tl1-lp,timed_endpoints,10992
naartjie_tl1-lp,wire_length_um,168633
tl1_bank-950,bench_hit_latency_cycles,10
tl1_bank-950,bench_hit_quads_per_kcycle,1000
tl1_bank-950,cell_area_um2,3770.85
tl1_bank-950,core_area_um2,11578.9
tl1_bank-950,die_area_um2,12071.2
tl1_bank-950,excepted_endpoints,0
tl1_bank-950,exceptions,2
tl1_bank-950,hold_slack_ns,0.006647
tl1_bank-950,period_ns,1.0526
tl1_bank-950,power_mw,72.085
tl1_bank-950,setup_slack_ns,0.037421
tl1_bank-950,synth_cells,16710
tl1_bank-950,timed_endpoints,22950
tl1_bank-950,wire_length_um,207046
tl1_bank-base,bench_hit_latency_cycles,10
tl1_bank-base,bench_hit_quads_per_kcycle,1000
tl1_bank-base,cell_area_um2,3570.5
tl1_bank-base,core_area_um2,11578.9
tl1_bank-base,die_area_um2,12071.2
tl1_bank-base,excepted_endpoints,0
tl1_bank-base,exceptions,2
tl1_bank-base,hold_slack_ns,0.012555
tl1_bank-base,period_ns,1.176
tl1_bank-base,power_mw,64.3386
tl1_bank-base,setup_slack_ns,0.101562
tl1_bank-base,synth_cells,15076
tl1_bank-base,timed_endpoints,22558
tl1_bank-base,wire_length_um,198536
tl1_bank-final,bench_hit_latency_cycles,10
tl1_bank-final,bench_hit_quads_per_kcycle,1000
tl1_bank-final,cell_area_um2,3763.33
tl1_bank-final,core_area_um2,11578.9
tl1_bank-final,die_area_um2,12071.2
tl1_bank-final,excepted_endpoints,0
tl1_bank-final,exceptions,2
tl1_bank-final,hold_slack_ns,0.00801
tl1_bank-final,period_ns,1.176
tl1_bank-final,power_mw,64.5721
tl1_bank-final,setup_slack_ns,0.054674
tl1_bank-final,synth_cells,16710
tl1_bank-final,timed_endpoints,22950
tl1_bank-final,wire_length_um,207174
tl1_bank-lp,bench_hit_latency_cycles,10
tl1_bank-lp,bench_hit_quads_per_kcycle,1000
tl1_bank-lp,cell_area_um2,3819.76
tl1_bank-lp,core_area_um2,11578.9
tl1_bank-lp,die_area_um2,12071.2
tl1_bank-lp,excepted_endpoints,0
tl1_bank-lp,exceptions,2
tl1_bank-lp,hold_slack_ns,0.008703
tl1_bank-lp,period_ns,1.176
tl1_bank-lp,power_mw,52.8463
tl1_bank-lp,setup_slack_ns,0.09636
tl1_bank-lp,synth_cells,16718
tl1_bank-lp,timed_endpoints,22966
tl1_bank-lp,wire_length_um,217349
tl1_hub-950,bench_hit_latency_cycles,10
tl1_hub-950,bench_hit_quads_per_kcycle,1000
tl1_hub-950,cell_area_um2,4329.79
tl1_hub-950,core_area_um2,6767.98
tl1_hub-950,die_area_um2,7291.31
tl1_hub-950,excepted_endpoints,0
tl1_hub-950,exceptions,2
tl1_hub-950,hold_slack_ns,0.006783
tl1_hub-950,period_ns,1.0526
tl1_hub-950,power_mw,27.9179
tl1_hub-950,setup_slack_ns,0.027125
tl1_hub-950,synth_cells,15170
tl1_hub-950,timed_endpoints,29898
tl1_hub-950,wire_length_um,213418
tl1_hub-base,bench_hit_latency_cycles,10
tl1_hub-base,bench_hit_quads_per_kcycle,1000
tl1_hub-base,cell_area_um2,4517.32
tl1_hub-base,core_area_um2,6767.98
tl1_hub-base,die_area_um2,7291.31
tl1_hub-base,excepted_endpoints,0
tl1_hub-base,exceptions,2
tl1_hub-base,hold_slack_ns,0.004901
tl1_hub-base,period_ns,1.176
tl1_hub-base,power_mw,24.9582
tl1_hub-base,setup_slack_ns,0.065274
tl1_hub-base,synth_cells,15191
tl1_hub-base,timed_endpoints,29898
tl1_hub-base,wire_length_um,220839
tl1_hub-final,bench_hit_latency_cycles,10
tl1_hub-final,bench_hit_quads_per_kcycle,1000
tl1_hub-final,cell_area_um2,4517.32
tl1_hub-final,core_area_um2,6767.98
tl1_hub-final,die_area_um2,7291.31
tl1_hub-final,excepted_endpoints,0
tl1_hub-final,exceptions,2
tl1_hub-final,hold_slack_ns,0.004901
tl1_hub-final,period_ns,1.176
tl1_hub-final,power_mw,25.4787
tl1_hub-final,setup_slack_ns,0.065274
tl1_hub-final,synth_cells,15191
tl1_hub-final,timed_endpoints,29898
tl1_hub-final,wire_length_um,220839
tl1_hub-lp,bench_hit_latency_cycles,10
tl1_hub-lp,bench_hit_quads_per_kcycle,1000
tl1_hub-lp,cell_area_um2,4420.6
tl1_hub-lp,core_area_um2,6767.98
tl1_hub-lp,die_area_um2,7291.31
tl1_hub-lp,excepted_endpoints,0
tl1_hub-lp,exceptions,2
tl1_hub-lp,hold_slack_ns,0.008882
tl1_hub-lp,period_ns,1.176
tl1_hub-lp,power_mw,20.7831
tl1_hub-lp,setup_slack_ns,0.048741
tl1_hub-lp,synth_cells,15194
tl1_hub-lp,timed_endpoints,29906
tl1_hub-lp,wire_length_um,224712
