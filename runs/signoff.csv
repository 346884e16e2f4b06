name,figure,value
scan_integrator-base,bench_latency_cycles,13
scan_integrator-base,bench_mcells_per_s,34.38
scan_integrator-base,cell_area_um2,516647
scan_integrator-base,core_area_um2,2.32128e+06
scan_integrator-base,die_area_um2,2.39232e+06
scan_integrator-base,excepted_endpoints,2610
scan_integrator-base,exceptions,10
scan_integrator-base,hold_slack_ns,0.035851
scan_integrator-base,max_delays_ns,7.27
scan_integrator-base,multicycles,3
scan_integrator-base,period_ns,7.27
scan_integrator-base,power_mw,44.5116
scan_integrator-base,setup_slack_ns,0.835553
scan_integrator-base,synth_cells,24732
scan_integrator-base,timed_endpoints,19191
scan_integrator-base,wire_length_um,2.1664e+06
scan_integrator-eco,bench_latency_cycles,13
scan_integrator-eco,bench_mcells_per_s,34.38
scan_integrator-eco,cell_area_um2,517059
scan_integrator-eco,core_area_um2,2.32128e+06
scan_integrator-eco,die_area_um2,2.39232e+06
scan_integrator-eco,excepted_endpoints,2610
scan_integrator-eco,exceptions,10
scan_integrator-eco,hold_slack_ns,0.056802
scan_integrator-eco,max_delays_ns,7.27
scan_integrator-eco,multicycles,3
scan_integrator-eco,period_ns,7.27
scan_integrator-eco,power_mw,44.4984
scan_integrator-eco,setup_slack_ns,0.842418
scan_integrator-eco,synth_cells,24732
scan_integrator-eco,timed_endpoints,19191
scan_integrator-eco,wire_length_um,2.15244e+06
