name,figure,value
scan_integrator-base,bench_latency_cycles,13
scan_integrator-base,bench_mcells_per_s,34.38
scan_integrator-base,cell_area_um2,529848
scan_integrator-base,core_area_um2,2.32128e+06
scan_integrator-base,die_area_um2,2.39232e+06
scan_integrator-base,excepted_endpoints,2612
scan_integrator-base,exceptions,10
scan_integrator-base,hold_slack_ns,0.032331
scan_integrator-base,max_delays_ns,7.27
scan_integrator-base,multicycles,3
scan_integrator-base,period_ns,7.27
scan_integrator-base,power_mw,45.0514
scan_integrator-base,setup_slack_ns,0.595296
scan_integrator-base,synth_cells,24767
scan_integrator-base,timed_endpoints,19303
scan_integrator-base,wire_length_um,2.17146e+06
scan_integrator-base-metal,bench_latency_cycles,13
scan_integrator-base-metal,bench_mcells_per_s,34.38
scan_integrator-base-metal,cell_area_um2,529848
scan_integrator-base-metal,core_area_um2,2.32128e+06
scan_integrator-base-metal,die_area_um2,2.39232e+06
scan_integrator-base-metal,excepted_endpoints,2618
scan_integrator-base-metal,exceptions,10
scan_integrator-base-metal,hold_slack_ns,0.032364
scan_integrator-base-metal,max_delays_ns,7.27
scan_integrator-base-metal,multicycles,3
scan_integrator-base-metal,period_ns,7.27
scan_integrator-base-metal,power_mw,45.0547
scan_integrator-base-metal,setup_slack_ns,0.595318
scan_integrator-base-metal,synth_cells,24861
scan_integrator-base-metal,timed_endpoints,19315
scan_integrator-base-metal,wire_length_um,2.17554e+06
scan_integrator-eco,bench_latency_cycles,13
scan_integrator-eco,bench_mcells_per_s,34.38
scan_integrator-eco,cell_area_um2,531093
scan_integrator-eco,core_area_um2,2.32128e+06
scan_integrator-eco,die_area_um2,2.39232e+06
scan_integrator-eco,excepted_endpoints,2612
scan_integrator-eco,exceptions,10
scan_integrator-eco,hold_slack_ns,0.072379
scan_integrator-eco,max_delays_ns,7.27
scan_integrator-eco,multicycles,3
scan_integrator-eco,period_ns,7.27
scan_integrator-eco,power_mw,45.0411
scan_integrator-eco,setup_slack_ns,0.57726
scan_integrator-eco,synth_cells,24767
scan_integrator-eco,timed_endpoints,19303
scan_integrator-eco,wire_length_um,2.15764e+06
scan_integrator-eco-metal,bench_latency_cycles,13
scan_integrator-eco-metal,bench_mcells_per_s,34.38
scan_integrator-eco-metal,cell_area_um2,531093
scan_integrator-eco-metal,core_area_um2,2.32128e+06
scan_integrator-eco-metal,die_area_um2,2.39232e+06
scan_integrator-eco-metal,excepted_endpoints,2618
scan_integrator-eco-metal,exceptions,10
scan_integrator-eco-metal,hold_slack_ns,0.072382
scan_integrator-eco-metal,max_delays_ns,7.27
scan_integrator-eco-metal,multicycles,3
scan_integrator-eco-metal,period_ns,7.27
scan_integrator-eco-metal,power_mw,45.0441
scan_integrator-eco-metal,setup_slack_ns,0.577255
scan_integrator-eco-metal,synth_cells,24861
scan_integrator-eco-metal,timed_endpoints,19315
scan_integrator-eco-metal,wire_length_um,2.16172e+06
scan_integrator-spare_trial,bench_latency_cycles,13
scan_integrator-spare_trial,bench_mcells_per_s,34.38
scan_integrator-spare_trial,cell_area_um2,529848
scan_integrator-spare_trial,core_area_um2,2.32128e+06
scan_integrator-spare_trial,die_area_um2,2.39232e+06
scan_integrator-spare_trial,excepted_endpoints,2612
scan_integrator-spare_trial,exceptions,10
scan_integrator-spare_trial,hold_slack_ns,0.032361
scan_integrator-spare_trial,max_delays_ns,7.27
scan_integrator-spare_trial,multicycles,3
scan_integrator-spare_trial,period_ns,7.27
scan_integrator-spare_trial,power_mw,45.0531
scan_integrator-spare_trial,setup_slack_ns,0.593781
scan_integrator-spare_trial,synth_cells,24767
scan_integrator-spare_trial,timed_endpoints,19303
scan_integrator-spare_trial,wire_length_um,2.17158e+06
scan_integrator_160,bench_latency_cycles,13
scan_integrator_160,bench_mcells_per_s,39.99
scan_integrator_160,cell_area_um2,536440
scan_integrator_160,core_area_um2,2.32128e+06
scan_integrator_160,die_area_um2,2.39232e+06
scan_integrator_160,excepted_endpoints,2612
scan_integrator_160,exceptions,10
scan_integrator_160,hold_slack_ns,0.07659
scan_integrator_160,max_delays_ns,6.25
scan_integrator_160,multicycles,3
scan_integrator_160,period_ns,6.25
scan_integrator_160,power_mw,53.2873
scan_integrator_160,setup_slack_ns,0.233904
scan_integrator_160,synth_cells,25053
scan_integrator_160,timed_endpoints,19303
scan_integrator_160,wire_length_um,2.20107e+06
scan_integrator_160-metal,bench_latency_cycles,13
scan_integrator_160-metal,bench_mcells_per_s,39.99
scan_integrator_160-metal,cell_area_um2,536440
scan_integrator_160-metal,core_area_um2,2.32128e+06
scan_integrator_160-metal,die_area_um2,2.39232e+06
scan_integrator_160-metal,excepted_endpoints,2618
scan_integrator_160-metal,exceptions,10
scan_integrator_160-metal,hold_slack_ns,0.076664
scan_integrator_160-metal,max_delays_ns,6.25
scan_integrator_160-metal,multicycles,3
scan_integrator_160-metal,period_ns,6.25
scan_integrator_160-metal,power_mw,53.2919
scan_integrator_160-metal,setup_slack_ns,0.232811
scan_integrator_160-metal,synth_cells,25013
scan_integrator_160-metal,timed_endpoints,19315
scan_integrator_160-metal,wire_length_um,2.20552e+06
scan_integrator_compact,bench_latency_cycles,13
scan_integrator_compact,bench_mcells_per_s,34.38
scan_integrator_compact,cell_area_um2,536357
scan_integrator_compact,core_area_um2,1.99292e+06
scan_integrator_compact,die_area_um2,2.05705e+06
scan_integrator_compact,excepted_endpoints,2618
scan_integrator_compact,exceptions,10
scan_integrator_compact,hold_slack_ns,0.070383
scan_integrator_compact,max_delays_ns,7.27
scan_integrator_compact,multicycles,3
scan_integrator_compact,period_ns,7.27
scan_integrator_compact,power_mw,46.2845
scan_integrator_compact,setup_slack_ns,0.548034
scan_integrator_compact,synth_cells,24861
scan_integrator_compact,timed_endpoints,19323
scan_integrator_compact,wire_length_um,2.31431e+06
scan_integrator_w128,bench_latency_cycles,13
scan_integrator_w128,bench_mcells_per_s,34.38
scan_integrator_w128,cell_area_um2,578427
scan_integrator_w128,core_area_um2,3.11231e+06
scan_integrator_w128,die_area_um2,3.19451e+06
scan_integrator_w128,excepted_endpoints,2712
scan_integrator_w128,exceptions,10
scan_integrator_w128,hold_slack_ns,0.060593
scan_integrator_w128,max_delays_ns,7.27
scan_integrator_w128,multicycles,3
scan_integrator_w128,period_ns,7.27
scan_integrator_w128,power_mw,47.1554
scan_integrator_w128,setup_slack_ns,0.049244
scan_integrator_w128,synth_cells,26800
scan_integrator_w128,timed_endpoints,20636
scan_integrator_w128,wire_length_um,2.38715e+06
