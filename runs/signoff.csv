name,figure,value
trg,bench_cycles,25153
trg,bench_descriptors_per_kcycle,1000
trg,bench_frequent_fires_descriptors_per_kcycle,1000
trg,bench_storm_lost_edges,0
trg,bench_storm_windows_with_lost_edges,0
trg,cell_area_um2,9128.48
trg,core_area_um2,33393.1
trg,die_area_um2,34209.1
trg,excepted_endpoints,311
trg,exceptions,19
trg,hold_slack_ns,0.010401
trg,max_delays_ns,11
trg,period_ns,1
trg,power_mw,83.7564
trg,setup_slack_ns,0.01046
trg,synth_cells,56749
trg,timed_endpoints,42235
trg,wire_length_um,601757
