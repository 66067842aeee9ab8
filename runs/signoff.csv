name,figure,value
ecte_rail,bench_cycles,3983
ecte_rail,bench_decode_columns,32
ecte_rail,bench_grant_latency_cycles,23
ecte_rail,bench_rebuild_bytes_per_cycle,42.67
ecte_rail,bench_workload_end_ns,2679.4
ecte_rail,bench_workload_start_ns,737.5
ecte_rail,cell_area_um2,3187.64
ecte_rail,core_area_um2,7954.85
ecte_rail,die_area_um2,8360.76
ecte_rail,excepted_endpoints,896
ecte_rail,exceptions,27
ecte_rail,hold_slack_ns,0.00604
ecte_rail,max_delays_ns,6.9892
ecte_rail,period_ns,0.7092
ecte_rail,power_mw,28.3934
ecte_rail,setup_slack_ns,0.106989
ecte_rail,synth_cells,17189
ecte_rail,timed_endpoints,15530
ecte_rail,wire_length_um,209115
