name,figure,value
scan_integrator-base,bench_latency_cycles,13
scan_integrator-base,bench_mcells_per_s,34.38
scan_integrator-base,cell_area_um2,528170
scan_integrator-base,core_area_um2,2.32128e+06
scan_integrator-base,die_area_um2,2.39232e+06
scan_integrator-base,excepted_endpoints,2608
scan_integrator-base,exceptions,10
scan_integrator-base,hold_slack_ns,0.087768
scan_integrator-base,max_delays_ns,7.27
scan_integrator-base,multicycles,3
scan_integrator-base,period_ns,7.27
scan_integrator-base,power_mw,45.4978
scan_integrator-base,setup_slack_ns,0.595094
scan_integrator-base,synth_cells,24827
scan_integrator-base,timed_endpoints,19296
scan_integrator-base,wire_length_um,2.20394e+06
scan_integrator-base-metal,bench_latency_cycles,13
scan_integrator-base-metal,bench_mcells_per_s,34.38
scan_integrator-base-metal,cell_area_um2,528170
scan_integrator-base-metal,core_area_um2,2.32128e+06
scan_integrator-base-metal,die_area_um2,2.39232e+06
scan_integrator-base-metal,excepted_endpoints,2614
scan_integrator-base-metal,exceptions,10
scan_integrator-base-metal,hold_slack_ns,0.087812
scan_integrator-base-metal,max_delays_ns,7.27
scan_integrator-base-metal,multicycles,3
scan_integrator-base-metal,period_ns,7.27
scan_integrator-base-metal,power_mw,45.5022
scan_integrator-base-metal,setup_slack_ns,0.595008
scan_integrator-base-metal,synth_cells,24842
scan_integrator-base-metal,timed_endpoints,19308
scan_integrator-base-metal,wire_length_um,2.20849e+06
scan_integrator-eco,bench_latency_cycles,13
scan_integrator-eco,bench_mcells_per_s,34.38
scan_integrator-eco,cell_area_um2,529003
scan_integrator-eco,core_area_um2,2.32128e+06
scan_integrator-eco,die_area_um2,2.39232e+06
scan_integrator-eco,excepted_endpoints,2608
scan_integrator-eco,exceptions,10
scan_integrator-eco,hold_slack_ns,0.066782
scan_integrator-eco,max_delays_ns,7.27
scan_integrator-eco,multicycles,3
scan_integrator-eco,period_ns,7.27
scan_integrator-eco,power_mw,45.4879
scan_integrator-eco,setup_slack_ns,0.631478
scan_integrator-eco,synth_cells,24827
scan_integrator-eco,timed_endpoints,19296
scan_integrator-eco,wire_length_um,2.17829e+06
scan_integrator-eco-metal,bench_latency_cycles,13
scan_integrator-eco-metal,bench_mcells_per_s,34.38
scan_integrator-eco-metal,cell_area_um2,529003
scan_integrator-eco-metal,core_area_um2,2.32128e+06
scan_integrator-eco-metal,die_area_um2,2.39232e+06
scan_integrator-eco-metal,excepted_endpoints,2614
scan_integrator-eco-metal,exceptions,10
scan_integrator-eco-metal,hold_slack_ns,0.066782
scan_integrator-eco-metal,max_delays_ns,7.27
scan_integrator-eco-metal,multicycles,3
scan_integrator-eco-metal,period_ns,7.27
scan_integrator-eco-metal,power_mw,45.4923
scan_integrator-eco-metal,setup_slack_ns,0.631391
scan_integrator-eco-metal,synth_cells,24842
scan_integrator-eco-metal,timed_endpoints,19308
scan_integrator-eco-metal,wire_length_um,2.18284e+06
scan_integrator-spare_trial,bench_latency_cycles,13
scan_integrator-spare_trial,bench_mcells_per_s,34.38
scan_integrator-spare_trial,cell_area_um2,528170
scan_integrator-spare_trial,core_area_um2,2.32128e+06
scan_integrator-spare_trial,die_area_um2,2.39232e+06
scan_integrator-spare_trial,excepted_endpoints,2608
scan_integrator-spare_trial,exceptions,10
scan_integrator-spare_trial,hold_slack_ns,0.087788
scan_integrator-spare_trial,max_delays_ns,7.27
scan_integrator-spare_trial,multicycles,3
scan_integrator-spare_trial,period_ns,7.27
scan_integrator-spare_trial,power_mw,45.4968
scan_integrator-spare_trial,setup_slack_ns,0.593986
scan_integrator-spare_trial,synth_cells,24827
scan_integrator-spare_trial,timed_endpoints,19296
scan_integrator-spare_trial,wire_length_um,2.20412e+06
scan_integrator_160,bench_latency_cycles,13
scan_integrator_160,bench_mcells_per_s,39.99
scan_integrator_160,cell_area_um2,540597
scan_integrator_160,core_area_um2,2.32128e+06
scan_integrator_160,die_area_um2,2.39232e+06
scan_integrator_160,excepted_endpoints,2608
scan_integrator_160,exceptions,10
scan_integrator_160,hold_slack_ns,0.05121
scan_integrator_160,max_delays_ns,6.25
scan_integrator_160,multicycles,3
scan_integrator_160,period_ns,6.25
scan_integrator_160,power_mw,52.7764
scan_integrator_160,setup_slack_ns,0.317606
scan_integrator_160,synth_cells,25024
scan_integrator_160,timed_endpoints,19296
scan_integrator_160,wire_length_um,2.21553e+06
scan_integrator_160-metal,bench_latency_cycles,13
scan_integrator_160-metal,bench_mcells_per_s,39.99
scan_integrator_160-metal,cell_area_um2,540597
scan_integrator_160-metal,core_area_um2,2.32128e+06
scan_integrator_160-metal,die_area_um2,2.39232e+06
scan_integrator_160-metal,excepted_endpoints,2614
scan_integrator_160-metal,exceptions,10
scan_integrator_160-metal,hold_slack_ns,0.05123
scan_integrator_160-metal,max_delays_ns,6.25
scan_integrator_160-metal,multicycles,3
scan_integrator_160-metal,period_ns,6.25
scan_integrator_160-metal,power_mw,52.7793
scan_integrator_160-metal,setup_slack_ns,0.317545
scan_integrator_160-metal,synth_cells,25002
scan_integrator_160-metal,timed_endpoints,19308
scan_integrator_160-metal,wire_length_um,2.21951e+06
scan_integrator_compact,bench_latency_cycles,13
scan_integrator_compact,bench_mcells_per_s,34.38
scan_integrator_compact,cell_area_um2,549108
scan_integrator_compact,core_area_um2,1.99292e+06
scan_integrator_compact,die_area_um2,2.05705e+06
scan_integrator_compact,excepted_endpoints,2614
scan_integrator_compact,exceptions,10
scan_integrator_compact,hold_slack_ns,0.091054
scan_integrator_compact,max_delays_ns,7.27
scan_integrator_compact,multicycles,3
scan_integrator_compact,period_ns,7.27
scan_integrator_compact,power_mw,46.0472
scan_integrator_compact,setup_slack_ns,0.873559
scan_integrator_compact,synth_cells,24842
scan_integrator_compact,timed_endpoints,19316
scan_integrator_compact,wire_length_um,2.29778e+06
scan_integrator_w128,bench_latency_cycles,13
scan_integrator_w128,bench_mcells_per_s,34.38
scan_integrator_w128,cell_area_um2,576155
scan_integrator_w128,core_area_um2,3.11231e+06
scan_integrator_w128,die_area_um2,3.19451e+06
scan_integrator_w128,excepted_endpoints,2710
scan_integrator_w128,exceptions,10
scan_integrator_w128,hold_slack_ns,0.066288
scan_integrator_w128,max_delays_ns,7.27
scan_integrator_w128,multicycles,3
scan_integrator_w128,period_ns,7.27
scan_integrator_w128,power_mw,46.9114
scan_integrator_w128,setup_slack_ns,0.125168
scan_integrator_w128,synth_cells,26869
scan_integrator_w128,timed_endpoints,20630
scan_integrator_w128,wire_length_um,2.35825e+06
