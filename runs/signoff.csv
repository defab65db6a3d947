name,figure,value
fernleaf_pol,bench_latency_cycles,17
fernleaf_pol,bench_throughput_pct,100
fernleaf_pol,cell_area_um2,1128.43
fernleaf_pol,core_area_um2,75830.8
fernleaf_pol,die_area_um2,77460.7
fernleaf_pol,excepted_endpoints,340
fernleaf_pol,exceptions,9
fernleaf_pol,hold_slack_ns,0.003911
fernleaf_pol,max_delays_ns,5.909
fernleaf_pol,period_ns,0.909
fernleaf_pol,power_mw,112.202
fernleaf_pol,setup_slack_ns,0.115209
fernleaf_pol,synth_cells,3160
fernleaf_pol,timed_endpoints,7248
fernleaf_pol,wire_length_um,219753
fernleaf_pol_1200,bench_latency_cycles,17
fernleaf_pol_1200,bench_throughput_pct,100
fernleaf_pol_1200,cell_area_um2,1284.73
fernleaf_pol_1200,core_area_um2,75830.8
fernleaf_pol_1200,die_area_um2,77460.7
fernleaf_pol_1200,excepted_endpoints,340
fernleaf_pol_1200,exceptions,9
fernleaf_pol_1200,hold_slack_ns,0.008119
fernleaf_pol_1200,max_delays_ns,5.833
fernleaf_pol_1200,period_ns,0.833
fernleaf_pol_1200,power_mw,122.646
fernleaf_pol_1200,setup_slack_ns,0.075666
fernleaf_pol_1200,synth_cells,3166
fernleaf_pol_1200,timed_endpoints,7248
fernleaf_pol_1200,wire_length_um,218662
fernleaf_pol_b0,bench_latency_cycles,17
fernleaf_pol_b0,bench_throughput_pct,100
fernleaf_pol_b0,cell_area_um2,1137.6
fernleaf_pol_b0,core_area_um2,75830.8
fernleaf_pol_b0,die_area_um2,77460.7
fernleaf_pol_b0,eco_instances_pct,1.37257
fernleaf_pol_b0,excepted_endpoints,340
fernleaf_pol_b0,exceptions,9
fernleaf_pol_b0,hold_slack_ns,0.007491
fernleaf_pol_b0,max_delays_ns,5.909
fernleaf_pol_b0,period_ns,0.909
fernleaf_pol_b0,power_mw,112.347
fernleaf_pol_b0,setup_slack_ns,0.115205
fernleaf_pol_b0,synth_cells,3160
fernleaf_pol_b0,timed_endpoints,7248
fernleaf_pol_b0,wire_length_um,219895
fernleaf_pol_c0,bench_latency_cycles,17
fernleaf_pol_c0,bench_throughput_pct,100
fernleaf_pol_c0,cell_area_um2,1200.78
fernleaf_pol_c0,core_area_um2,75830.8
fernleaf_pol_c0,die_area_um2,77460.7
fernleaf_pol_c0,excepted_endpoints,340
fernleaf_pol_c0,exceptions,9
fernleaf_pol_c0,hold_slack_ns,0.005606
fernleaf_pol_c0,max_delays_ns,5.909
fernleaf_pol_c0,period_ns,0.909
fernleaf_pol_c0,power_mw,112.504
fernleaf_pol_c0,setup_slack_ns,0.114904
fernleaf_pol_c0,synth_cells,3160
fernleaf_pol_c0,timed_endpoints,7248
fernleaf_pol_c0,wire_length_um,220233
fernleaf_pol_c1,bench_latency_cycles,17
fernleaf_pol_c1,bench_throughput_pct,100
fernleaf_pol_c1,cell_area_um2,1200.78
fernleaf_pol_c1,core_area_um2,75830.8
fernleaf_pol_c1,die_area_um2,77460.7
fernleaf_pol_c1,excepted_endpoints,340
fernleaf_pol_c1,exceptions,9
fernleaf_pol_c1,hold_slack_ns,0.005606
fernleaf_pol_c1,max_delays_ns,5.909
fernleaf_pol_c1,period_ns,0.909
fernleaf_pol_c1,power_mw,112.511
fernleaf_pol_c1,setup_slack_ns,0.114904
fernleaf_pol_c1,synth_cells,3160
fernleaf_pol_c1,timed_endpoints,7248
fernleaf_pol_c1,wire_length_um,220233
fernleaf_pol_r2,bench_latency_cycles,17
fernleaf_pol_r2,bench_throughput_pct,100
fernleaf_pol_r2,cell_area_um2,1314.58
fernleaf_pol_r2,core_area_um2,79725.4
fernleaf_pol_r2,die_area_um2,80975.6
fernleaf_pol_r2,excepted_endpoints,340
fernleaf_pol_r2,exceptions,9
fernleaf_pol_r2,hold_slack_ns,0.004886
fernleaf_pol_r2,max_delays_ns,5.909
fernleaf_pol_r2,period_ns,0.909
fernleaf_pol_r2,power_mw,112.582
fernleaf_pol_r2,setup_slack_ns,0.117648
fernleaf_pol_r2,synth_cells,3160
fernleaf_pol_r2,timed_endpoints,7248
fernleaf_pol_r2,wire_length_um,224259
fp_packer,bench_latency_cycles,17
fp_packer,bench_throughput_pct,100
fp_packer,cell_area_um2,1823.14
fp_packer,core_area_um2,3009.31
fp_packer,die_area_um2,3306.74
fp_packer,excepted_endpoints,0
fp_packer,exceptions,2
fp_packer,hold_slack_ns,0.00688
fp_packer,period_ns,0.909
fp_packer,power_mw,5.31858
fp_packer,setup_slack_ns,0.127807
fp_packer,synth_cells,8245
fp_packer,timed_endpoints,14954
fp_packer,wire_length_um,45398.1
fp_packer_1200,bench_latency_cycles,17
fp_packer_1200,bench_throughput_pct,100
fp_packer_1200,cell_area_um2,1937.97
fp_packer_1200,core_area_um2,3009.31
fp_packer_1200,die_area_um2,3306.74
fp_packer_1200,excepted_endpoints,0
fp_packer_1200,exceptions,2
fp_packer_1200,hold_slack_ns,0.005288
fp_packer_1200,period_ns,0.833
fp_packer_1200,power_mw,5.77606
fp_packer_1200,setup_slack_ns,0.089607
fp_packer_1200,synth_cells,8268
fp_packer_1200,timed_endpoints,14954
fp_packer_1200,wire_length_um,47231.4
fp_packer_b0,bench_latency_cycles,17
fp_packer_b0,bench_throughput_pct,100
fp_packer_b0,cell_area_um2,1837.14
fp_packer_b0,core_area_um2,3009.31
fp_packer_b0,die_area_um2,3306.74
fp_packer_b0,eco_instances_pct,1.87647
fp_packer_b0,excepted_endpoints,0
fp_packer_b0,exceptions,2
fp_packer_b0,hold_slack_ns,0.004442
fp_packer_b0,period_ns,0.909
fp_packer_b0,power_mw,5.34955
fp_packer_b0,setup_slack_ns,0.127758
fp_packer_b0,synth_cells,8245
fp_packer_b0,timed_endpoints,14954
fp_packer_b0,wire_length_um,45572.7
fp_packer_c0,bench_latency_cycles,17
fp_packer_c0,bench_throughput_pct,100
fp_packer_c0,cell_area_um2,1883.52
fp_packer_c0,core_area_um2,3009.31
fp_packer_c0,die_area_um2,3306.74
fp_packer_c0,excepted_endpoints,0
fp_packer_c0,exceptions,2
fp_packer_c0,hold_slack_ns,0.005441
fp_packer_c0,period_ns,0.909
fp_packer_c0,power_mw,5.37502
fp_packer_c0,setup_slack_ns,0.131508
fp_packer_c0,synth_cells,8245
fp_packer_c0,timed_endpoints,14954
fp_packer_c0,wire_length_um,46018.5
fp_packer_c1,bench_latency_cycles,17
fp_packer_c1,bench_throughput_pct,100
fp_packer_c1,cell_area_um2,1883.52
fp_packer_c1,core_area_um2,3009.31
fp_packer_c1,die_area_um2,3306.74
fp_packer_c1,excepted_endpoints,0
fp_packer_c1,exceptions,2
fp_packer_c1,hold_slack_ns,0.005527
fp_packer_c1,period_ns,0.909
fp_packer_c1,power_mw,5.38214
fp_packer_c1,setup_slack_ns,0.130856
fp_packer_c1,synth_cells,8238
fp_packer_c1,timed_endpoints,14954
fp_packer_c1,wire_length_um,46425.6
fp_policer,bench_latency_cycles,17
fp_policer,bench_throughput_pct,100
fp_policer,cell_area_um2,4480.54
fp_policer,core_area_um2,12550.6
fp_policer,die_area_um2,13188.3
fp_policer,excepted_endpoints,0
fp_policer,exceptions,2
fp_policer,hold_slack_ns,0.004069
fp_policer,period_ns,0.909
fp_policer,power_mw,25.1221
fp_policer,setup_slack_ns,0.050521
fp_policer,synth_cells,24481
fp_policer,timed_endpoints,24584
fp_policer,wire_length_um,177231
fp_policer_1200,bench_latency_cycles,17
fp_policer_1200,bench_throughput_pct,100
fp_policer_1200,cell_area_um2,4969.08
fp_policer_1200,core_area_um2,12550.6
fp_policer_1200,die_area_um2,13188.3
fp_policer_1200,excepted_endpoints,0
fp_policer_1200,exceptions,2
fp_policer_1200,hold_slack_ns,0.005919
fp_policer_1200,period_ns,0.833
fp_policer_1200,power_mw,27.2833
fp_policer_1200,setup_slack_ns,0.043691
fp_policer_1200,synth_cells,25274
fp_policer_1200,timed_endpoints,24584
fp_policer_1200,wire_length_um,178806
fp_policer_b0,bench_latency_cycles,17
fp_policer_b0,bench_throughput_pct,100
fp_policer_b0,cell_area_um2,4521.75
fp_policer_b0,core_area_um2,12550.6
fp_policer_b0,die_area_um2,13188.3
fp_policer_b0,eco_instances_pct,1.851
fp_policer_b0,excepted_endpoints,0
fp_policer_b0,exceptions,2
fp_policer_b0,hold_slack_ns,0.006691
fp_policer_b0,period_ns,0.909
fp_policer_b0,power_mw,25.146
fp_policer_b0,setup_slack_ns,0.050528
fp_policer_b0,synth_cells,24481
fp_policer_b0,timed_endpoints,24584
fp_policer_b0,wire_length_um,177663
fp_policer_c0,bench_latency_cycles,17
fp_policer_c0,bench_throughput_pct,100
fp_policer_c0,cell_area_um2,4632.53
fp_policer_c0,core_area_um2,12550.6
fp_policer_c0,die_area_um2,13188.3
fp_policer_c0,excepted_endpoints,0
fp_policer_c0,exceptions,2
fp_policer_c0,hold_slack_ns,0.007738
fp_policer_c0,period_ns,0.909
fp_policer_c0,power_mw,25.1701
fp_policer_c0,setup_slack_ns,0.05029
fp_policer_c0,synth_cells,24481
fp_policer_c0,timed_endpoints,24584
fp_policer_c0,wire_length_um,178682
