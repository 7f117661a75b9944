name,figure,value
larache_iecc,bench_read_beats_per_cycle,1
larache_iecc,bench_read_hit_latency_cycles,5
larache_iecc,bench_write_beats_per_cycle,1
larache_iecc,cell_area_um2,972979
larache_iecc,core_area_um2,3.14651e+06
larache_iecc,die_area_um2,3.22483e+06
larache_iecc,die_aspect_ratio,1.59642
larache_iecc,excepted_endpoints,20
larache_iecc,exceptions,7
larache_iecc,hold_slack_ns,0.048425
larache_iecc,max_delays_ns,7.299
larache_iecc,period_ns,7.299
larache_iecc,power_mw,83.982
larache_iecc,setup_slack_ns,0.201174
larache_iecc,synth_cells,54857
larache_iecc,timed_endpoints,44286
larache_iecc,wire_length_um,4.12215e+06
