name,figure,value
aveiro_tsu,bench_accepted_per_kcycle,992
aveiro_tsu,bench_command_latency_cycles,4
aveiro_tsu,bench_dram_latency_cycles,4
aveiro_tsu,bench_flash_latency_cycles,4
aveiro_tsu,bench_idle_end_ns,52858
aveiro_tsu,bench_idle_start_ns,50858
aveiro_tsu,bench_load_end_ns,50195
aveiro_tsu,bench_load_start_ns,3703
aveiro_tsu,cell_area_um2,7022.75
aveiro_tsu,core_area_um2,26728.3
aveiro_tsu,die_area_um2,28187.7
aveiro_tsu,excepted_endpoints,10237
aveiro_tsu,exceptions,21
aveiro_tsu,hold_slack_ns,0.006359
aveiro_tsu,max_delays_ns,33.89
aveiro_tsu,period_ns,1.25
aveiro_tsu,power_mw,49.1334
aveiro_tsu,setup_slack_ns,0.011524
aveiro_tsu,synth_cells,37152
aveiro_tsu,timed_endpoints,63724
aveiro_tsu,wire_length_um,428387
aveiro_tsu_eco1,bench_accepted_per_kcycle,991
aveiro_tsu_eco1,bench_command_latency_cycles,4
aveiro_tsu_eco1,bench_dram_latency_cycles,4
aveiro_tsu_eco1,bench_flash_latency_cycles,4
aveiro_tsu_eco1,bench_idle_end_ns,52858
aveiro_tsu_eco1,bench_idle_start_ns,50858
aveiro_tsu_eco1,bench_load_end_ns,50188
aveiro_tsu_eco1,bench_load_start_ns,3683
aveiro_tsu_eco1,cell_area_um2,8106.79
aveiro_tsu_eco1,core_area_um2,26728.3
aveiro_tsu_eco1,die_area_um2,28187.7
aveiro_tsu_eco1,excepted_endpoints,9840
aveiro_tsu_eco1,exceptions,21
aveiro_tsu_eco1,hold_slack_ns,0.00783
aveiro_tsu_eco1,max_delays_ns,33.89
aveiro_tsu_eco1,period_ns,1.25
aveiro_tsu_eco1,power_mw,55.6712
aveiro_tsu_eco1,setup_slack_ns,0.009396
aveiro_tsu_eco1,synth_cells,49595
aveiro_tsu_eco1,timed_endpoints,61522
aveiro_tsu_eco1,wire_length_um,459328
