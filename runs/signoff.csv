name,figure,value
euanthe_xbar,bench_cycles,6173
euanthe_xbar,bench_samples_per_cycle_per_channel,4
euanthe_xbar,cell_area_um2,16299.4
euanthe_xbar,core_area_um2,34739.2
euanthe_xbar,die_area_um2,36374.9
euanthe_xbar,excepted_endpoints,15494
euanthe_xbar,exceptions,63
euanthe_xbar,hold_slack_ns,0.012922
euanthe_xbar,max_delays_ns,16.306
euanthe_xbar,period_ns,0.666
euanthe_xbar,power_mw,136.467
euanthe_xbar,setup_slack_ns,0.056958
euanthe_xbar,synth_cells,80470
euanthe_xbar,timed_endpoints,131887
euanthe_xbar,wire_length_um,1.12312e+06
euanthe_xbar_grade2,bench_cycles,6173
euanthe_xbar_grade2,bench_samples_per_cycle_per_channel,4
euanthe_xbar_grade2,cell_area_um2,16299.4
euanthe_xbar_grade2,core_area_um2,34739.2
euanthe_xbar_grade2,die_area_um2,36374.9
euanthe_xbar_grade2,excepted_endpoints,15494
euanthe_xbar_grade2,exceptions,63
euanthe_xbar_grade2,hold_slack_ns,0.012922
euanthe_xbar_grade2,max_delays_ns,16.225
euanthe_xbar_grade2,period_ns,0.625
euanthe_xbar_grade2,power_mw,136.467
euanthe_xbar_grade2,setup_slack_ns,0.016958
euanthe_xbar_grade2,synth_cells,80470
euanthe_xbar_grade2,timed_endpoints,131887
euanthe_xbar_grade2,wire_length_um,1.12312e+06
