name,figure,value
larache_iecc,bench_read_beats_per_cycle,1
larache_iecc,bench_read_hit_latency_cycles,5
larache_iecc,bench_write_beats_per_cycle,1
larache_iecc,cell_area_um2,982626
larache_iecc,core_area_um2,3.14651e+06
larache_iecc,die_area_um2,3.22483e+06
larache_iecc,die_aspect_ratio,1.59642
larache_iecc,excepted_endpoints,26
larache_iecc,exceptions,7
larache_iecc,hold_slack_ns,0.04101
larache_iecc,max_delays_ns,7.299
larache_iecc,period_ns,7.299
larache_iecc,power_mw,64.6849
larache_iecc,setup_slack_ns,0.292537
larache_iecc,synth_cells,42431
larache_iecc,timed_endpoints,48097
larache_iecc,wire_length_um,3.68977e+06
