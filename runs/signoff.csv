name,figure,value
aveiro_tsu,bench_accepted_per_kcycle,992
aveiro_tsu,bench_command_latency_cycles,4
aveiro_tsu,bench_idle_end_ns,52858
aveiro_tsu,bench_idle_start_ns,50858
aveiro_tsu,bench_load_end_ns,50190
aveiro_tsu,bench_load_start_ns,3683
aveiro_tsu,cell_area_um2,8373.28
aveiro_tsu,core_area_um2,27570.9
aveiro_tsu,die_area_um2,29052.7
aveiro_tsu,excepted_endpoints,10273
aveiro_tsu,exceptions,21
aveiro_tsu,hold_slack_ns,-0.077776
aveiro_tsu,max_delays_ns,33.89
aveiro_tsu,period_ns,1.25
aveiro_tsu,power_mw,55.656
aveiro_tsu,setup_slack_ns,-0.006508
aveiro_tsu,synth_cells,52571
aveiro_tsu,timed_endpoints,64628
aveiro_tsu,wire_length_um,464459
