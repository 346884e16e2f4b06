name,figure,value
scan_integrator-base,bench_latency_cycles,13
scan_integrator-base,bench_mcells_per_s,34.38
scan_integrator-base,cell_area_um2,522770
scan_integrator-base,core_area_um2,2.32128e+06
scan_integrator-base,die_area_um2,2.39232e+06
scan_integrator-base,excepted_endpoints,2608
scan_integrator-base,exceptions,10
scan_integrator-base,hold_slack_ns,0.058094
scan_integrator-base,max_delays_ns,7.27
scan_integrator-base,multicycles,3
scan_integrator-base,period_ns,7.27
scan_integrator-base,power_mw,44.662
scan_integrator-base,setup_slack_ns,0.828841
scan_integrator-base,synth_cells,24680
scan_integrator-base,timed_endpoints,19190
scan_integrator-base,wire_length_um,2.10702e+06
