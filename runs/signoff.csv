name,figure,value
marchena_pna,bench_dropped_samples,0
marchena_pna,bench_frame_pair_cycles,6208
marchena_pna,bench_symbol_cycles,8
marchena_pna,cell_area_um2,1.5094e+06
marchena_pna,core_area_um2,4.83733e+06
marchena_pna,die_area_um2,8.4208e+06
marchena_pna,excepted_endpoints,521
marchena_pna,exceptions,26
marchena_pna,hold_slack_ns,0.033925
marchena_pna,max_delays_ns,8.695
marchena_pna,multicycles,3
marchena_pna,period_ns,8.695
marchena_pna,power_mw,114.915
marchena_pna,setup_slack_ns,0.283093
marchena_pna,synth_cells,170697
marchena_pna,timed_endpoints,38776
marchena_pna,wire_length_um,4.1776e+06
