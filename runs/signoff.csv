name,figure,value
euanthe_xbar,bench_cycles,6173
euanthe_xbar,bench_samples_per_cycle_per_channel,4
euanthe_xbar,cell_area_um2,15997.2
euanthe_xbar,core_area_um2,34739.2
euanthe_xbar,die_area_um2,36374.9
euanthe_xbar,excepted_endpoints,17358
euanthe_xbar,exceptions,56
euanthe_xbar,hold_slack_ns,0.016615
euanthe_xbar,max_delays_ns,16.306
euanthe_xbar,period_ns,0.666
euanthe_xbar,power_mw,135.383
euanthe_xbar,setup_slack_ns,0.017573
euanthe_xbar,synth_cells,78968
euanthe_xbar,timed_endpoints,130918
euanthe_xbar,wire_length_um,1.08839e+06
