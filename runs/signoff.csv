name,figure,value
alcove_fpe,bench_bist_cycles,20496
alcove_fpe,bench_result_latency_cycles,6847
alcove_fpe,bench_results_per_sweep,72
alcove_fpe,cell_area_um2,1.02484e+06
alcove_fpe,core_area_um2,3.82661e+06
alcove_fpe,die_area_um2,7.751e+06
alcove_fpe,excepted_endpoints,35010
alcove_fpe,exceptions,34
alcove_fpe,hold_slack_ns,0.032384
alcove_fpe,max_delays_ns,10
alcove_fpe,multicycles,-1
alcove_fpe,period_ns,10
alcove_fpe,power_mw,35.8316
alcove_fpe,setup_slack_ns,0.136225
alcove_fpe,synth_cells,99061
alcove_fpe,timed_endpoints,110853
alcove_fpe,wire_length_um,3.49119e+06
alcove_fpe_eco1,bench_bist_cycles,20496
alcove_fpe_eco1,bench_result_latency_cycles,6847
alcove_fpe_eco1,bench_results_per_sweep,72
alcove_fpe_eco1,cell_area_um2,1.04945e+06
alcove_fpe_eco1,core_area_um2,3.82661e+06
alcove_fpe_eco1,die_area_um2,7.751e+06
alcove_fpe_eco1,excepted_endpoints,34926
alcove_fpe_eco1,exceptions,34
alcove_fpe_eco1,hold_slack_ns,0.003737
alcove_fpe_eco1,max_delays_ns,10
alcove_fpe_eco1,multicycles,-1
alcove_fpe_eco1,period_ns,10
alcove_fpe_eco1,power_mw,87.305
alcove_fpe_eco1,setup_slack_ns,0.149891
alcove_fpe_eco1,synth_cells,98525
alcove_fpe_eco1,timed_endpoints,110217
alcove_fpe_eco1,wire_length_um,3.40069e+06
