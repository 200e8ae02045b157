name,figure,value
naartjie_tl1-950,bench_hit_latency_cycles,10
naartjie_tl1-950,bench_hit_quads_per_kcycle,1000
naartjie_tl1-950,cell_area_um2,1359.86
naartjie_tl1-950,core_area_um2,69282.4
naartjie_tl1-950,die_area_um2,69942.2
naartjie_tl1-950,excepted_endpoints,0
naartjie_tl1-950,exceptions,4
naartjie_tl1-950,hold_slack_ns,0.008618
naartjie_tl1-950,period_ns,1.0526
naartjie_tl1-950,power_mw,319.917
naartjie_tl1-950,setup_slack_ns,0.020742
naartjie_tl1-950,synth_cells,4248
naartjie_tl1-950,timed_endpoints,10988
naartjie_tl1-950,wire_length_um,168506
naartjie_tl1-base,bench_hit_latency_cycles,10
naartjie_tl1-base,bench_hit_quads_per_kcycle,1000
naartjie_tl1-base,cell_area_um2,1380
naartjie_tl1-base,core_area_um2,69282.4
naartjie_tl1-base,die_area_um2,69942.2
naartjie_tl1-base,excepted_endpoints,0
naartjie_tl1-base,exceptions,4
naartjie_tl1-base,hold_slack_ns,0.010549
naartjie_tl1-base,period_ns,1.176
naartjie_tl1-base,power_mw,285.608
naartjie_tl1-base,setup_slack_ns,0.044049
naartjie_tl1-base,synth_cells,4229
naartjie_tl1-base,timed_endpoints,10988
naartjie_tl1-base,wire_length_um,168477
naartjie_tl1-eco1,bench_hit_latency_cycles,10
naartjie_tl1-eco1,bench_hit_quads_per_kcycle,1000
naartjie_tl1-eco1,cell_area_um2,1471.4
naartjie_tl1-eco1,core_area_um2,69282.4
naartjie_tl1-eco1,die_area_um2,69942.2
naartjie_tl1-eco1,excepted_endpoints,0
naartjie_tl1-eco1,exceptions,4
naartjie_tl1-eco1,hold_slack_ns,0.008603
naartjie_tl1-eco1,period_ns,1.176
naartjie_tl1-eco1,power_mw,287.184
naartjie_tl1-eco1,setup_slack_ns,0.013453
naartjie_tl1-eco1,synth_cells,4248
naartjie_tl1-eco1,timed_endpoints,10992
naartjie_tl1-eco1,wire_length_um,172341
naartjie_tl1-final,bench_hit_latency_cycles,10
naartjie_tl1-final,bench_hit_quads_per_kcycle,1000
naartjie_tl1-final,cell_area_um2,1471.4
naartjie_tl1-final,core_area_um2,69282.4
naartjie_tl1-final,die_area_um2,69942.2
naartjie_tl1-final,excepted_endpoints,0
naartjie_tl1-final,exceptions,4
naartjie_tl1-final,hold_slack_ns,0.00851
naartjie_tl1-final,period_ns,1.176
naartjie_tl1-final,power_mw,287.181
naartjie_tl1-final,setup_slack_ns,0.017959
naartjie_tl1-final,synth_cells,4226
naartjie_tl1-final,timed_endpoints,10988
naartjie_tl1-final,wire_length_um,171530
naartjie_tl1-lp,bench_hit_latency_cycles,10
naartjie_tl1-lp,bench_hit_quads_per_kcycle,1000
naartjie_tl1-lp,cell_area_um2,1359.38
naartjie_tl1-lp,core_area_um2,69282.4
naartjie_tl1-lp,die_area_um2,69942.2
naartjie_tl1-lp,excepted_endpoints,0
naartjie_tl1-lp,exceptions,4
naartjie_tl1-lp,hold_slack_ns,0.009539
naartjie_tl1-lp,period_ns,1.176
naartjie_tl1-lp,power_mw,235.345
naartjie_tl1-lp,setup_slack_ns,0.029297
naartjie_tl1-lp,synth_cells,4192
naartjie_tl1-lp,timed_endpoints,10992
naartjie_tl1-lp,wire_length_um,166634
tl1_bank-950,bench_hit_latency_cycles,10
tl1_bank-950,bench_hit_quads_per_kcycle,1000
tl1_bank-950,cell_area_um2,3766.55
tl1_bank-950,core_area_um2,11578.9
tl1_bank-950,die_area_um2,12071.2
tl1_bank-950,excepted_endpoints,0
tl1_bank-950,exceptions,2
tl1_bank-950,hold_slack_ns,0.008482
tl1_bank-950,period_ns,1.0526
tl1_bank-950,power_mw,72.0852
tl1_bank-950,setup_slack_ns,0.017789
tl1_bank-950,synth_cells,16710
tl1_bank-950,timed_endpoints,22950
tl1_bank-950,wire_length_um,206778
tl1_bank-base,bench_hit_latency_cycles,10
tl1_bank-base,bench_hit_quads_per_kcycle,1000
tl1_bank-base,cell_area_um2,3575.89
tl1_bank-base,core_area_um2,11578.9
tl1_bank-base,die_area_um2,12071.2
tl1_bank-base,excepted_endpoints,0
tl1_bank-base,exceptions,2
tl1_bank-base,hold_slack_ns,0.011713
tl1_bank-base,period_ns,1.176
tl1_bank-base,power_mw,64.3578
tl1_bank-base,setup_slack_ns,0.065268
tl1_bank-base,synth_cells,15076
tl1_bank-base,timed_endpoints,22558
tl1_bank-base,wire_length_um,200202
tl1_bank-final,bench_hit_latency_cycles,10
tl1_bank-final,bench_hit_quads_per_kcycle,1000
tl1_bank-final,cell_area_um2,3767.92
tl1_bank-final,core_area_um2,11578.9
tl1_bank-final,die_area_um2,12071.2
tl1_bank-final,excepted_endpoints,0
tl1_bank-final,exceptions,2
tl1_bank-final,hold_slack_ns,0.007908
tl1_bank-final,period_ns,1.176
tl1_bank-final,power_mw,64.5818
tl1_bank-final,setup_slack_ns,0.052587
tl1_bank-final,synth_cells,16710
tl1_bank-final,timed_endpoints,22950
tl1_bank-final,wire_length_um,207357
tl1_bank-lp,bench_hit_latency_cycles,10
tl1_bank-lp,bench_hit_quads_per_kcycle,1000
tl1_bank-lp,cell_area_um2,3814.2
tl1_bank-lp,core_area_um2,11578.9
tl1_bank-lp,die_area_um2,12071.2
tl1_bank-lp,excepted_endpoints,0
tl1_bank-lp,exceptions,2
tl1_bank-lp,hold_slack_ns,0.008145
tl1_bank-lp,period_ns,1.176
tl1_bank-lp,power_mw,52.8367
tl1_bank-lp,setup_slack_ns,0.038821
tl1_bank-lp,synth_cells,16718
tl1_bank-lp,timed_endpoints,22966
tl1_bank-lp,wire_length_um,215294
tl1_hub-950,bench_hit_latency_cycles,10
tl1_hub-950,bench_hit_quads_per_kcycle,1000
tl1_hub-950,cell_area_um2,4325.84
tl1_hub-950,core_area_um2,6767.98
tl1_hub-950,die_area_um2,7291.31
tl1_hub-950,excepted_endpoints,0
tl1_hub-950,exceptions,2
tl1_hub-950,hold_slack_ns,0.006902
tl1_hub-950,period_ns,1.0526
tl1_hub-950,power_mw,27.9027
tl1_hub-950,setup_slack_ns,0.041027
tl1_hub-950,synth_cells,15170
tl1_hub-950,timed_endpoints,29898
tl1_hub-950,wire_length_um,213927
tl1_hub-base,bench_hit_latency_cycles,10
tl1_hub-base,bench_hit_quads_per_kcycle,1000
tl1_hub-base,cell_area_um2,4523.53
tl1_hub-base,core_area_um2,6767.98
tl1_hub-base,die_area_um2,7291.31
tl1_hub-base,excepted_endpoints,0
tl1_hub-base,exceptions,2
tl1_hub-base,hold_slack_ns,0.004999
tl1_hub-base,period_ns,1.176
tl1_hub-base,power_mw,24.9929
tl1_hub-base,setup_slack_ns,0.059927
tl1_hub-base,synth_cells,15191
tl1_hub-base,timed_endpoints,29898
tl1_hub-base,wire_length_um,220952
tl1_hub-final,bench_hit_latency_cycles,10
tl1_hub-final,bench_hit_quads_per_kcycle,1000
tl1_hub-final,cell_area_um2,4523.53
tl1_hub-final,core_area_um2,6767.98
tl1_hub-final,die_area_um2,7291.31
tl1_hub-final,excepted_endpoints,0
tl1_hub-final,exceptions,2
tl1_hub-final,hold_slack_ns,0.004999
tl1_hub-final,period_ns,1.176
tl1_hub-final,power_mw,25.5175
tl1_hub-final,setup_slack_ns,0.059927
tl1_hub-final,synth_cells,15191
tl1_hub-final,timed_endpoints,29898
tl1_hub-final,wire_length_um,220952
tl1_hub-lp,bench_hit_latency_cycles,10
tl1_hub-lp,bench_hit_quads_per_kcycle,1000
tl1_hub-lp,cell_area_um2,4417.22
tl1_hub-lp,core_area_um2,6767.98
tl1_hub-lp,die_area_um2,7291.31
tl1_hub-lp,excepted_endpoints,0
tl1_hub-lp,exceptions,2
tl1_hub-lp,hold_slack_ns,0.007877
tl1_hub-lp,period_ns,1.176
tl1_hub-lp,power_mw,20.7676
tl1_hub-lp,setup_slack_ns,0.027973
tl1_hub-lp,synth_cells,15194
tl1_hub-lp,timed_endpoints,29906
tl1_hub-lp,wire_length_um,224954
