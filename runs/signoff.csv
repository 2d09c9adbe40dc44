name,figure,value
marchena_pna,bench_dropped_samples,0
marchena_pna,bench_frame_pair_cycles,6208
marchena_pna,bench_symbol_cycles,8
marchena_pna,cell_area_um2,1.4909e+06
marchena_pna,core_area_um2,4.83733e+06
marchena_pna,die_area_um2,8.4208e+06
marchena_pna,excepted_endpoints,513
marchena_pna,exceptions,26
marchena_pna,hold_slack_ns,0.039542
marchena_pna,max_delays_ns,47.39
marchena_pna,multicycles,3
marchena_pna,period_ns,8.695
marchena_pna,power_mw,113.577
marchena_pna,setup_slack_ns,0.036935
marchena_pna,synth_cells,167777
marchena_pna,timed_endpoints,38128
marchena_pna,wire_length_um,4.28102e+06
