name,figure,value
guadiana_esu,bench_atomic_latency_cycles,8
guadiana_esu,bench_atomics_per_kcycle,1000
guadiana_esu,bench_cycles,8423
guadiana_esu,bench_registrations_per_kcycle,1000
guadiana_esu,bench_stash_latency_cycles,13
guadiana_esu,bench_stashes_per_kcycle,1000
guadiana_esu,bench_wait_answer_cycles,6
guadiana_esu,bench_window_end_ns,7490
guadiana_esu,bench_window_start_ns,3890
guadiana_esu,cell_area_um2,24822
guadiana_esu,core_area_um2,86809.9
guadiana_esu,die_area_um2,90088.9
guadiana_esu,excepted_endpoints,0
guadiana_esu,exceptions,3
guadiana_esu,hold_slack_ns,0.008125
guadiana_esu,period_ns,0.9
guadiana_esu,power_mw,161.292
guadiana_esu,setup_slack_ns,0.020904
guadiana_esu,synth_cells,109632
guadiana_esu,timed_endpoints,189929
guadiana_esu,wire_length_um,2.39122e+06
