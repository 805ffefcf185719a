name,figure,value
fgs_tracker,bench_power_from_ns,487335
fgs_tracker,bench_power_to_ns,679371
fgs_tracker,bench_track_cycles,2188
fgs_tracker,cell_area_um2,1.33198e+06
fgs_tracker,core_area_um2,6.73826e+06
fgs_tracker,die_area_um2,6.85506e+06
fgs_tracker,excepted_endpoints,1168
fgs_tracker,exceptions,12
fgs_tracker,hold_slack_ns,0.060717
fgs_tracker,max_delays_ns,13.5
fgs_tracker,period_ns,9.523
fgs_tracker,power_mw,292.82
fgs_tracker,setup_slack_ns,0.047617
fgs_tracker,synth_cells,94285
fgs_tracker,timed_endpoints,92573
fgs_tracker,wire_length_um,7.94948e+06
