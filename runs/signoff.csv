name,figure,value
trg,bench_cycles,25153
trg,bench_descriptors_per_kcycle,1000
trg,bench_frequent_fires_descriptors_per_kcycle,1000
trg,bench_storm_lost_edges,0
trg,bench_storm_windows_with_lost_edges,0
trg,cell_area_um2,9142.07
trg,core_area_um2,33393.1
trg,die_area_um2,34209.1
trg,excepted_endpoints,311
trg,exceptions,19
trg,hold_slack_ns,0.011375
trg,max_delays_ns,11
trg,period_ns,1
trg,power_mw,84.4661
trg,setup_slack_ns,0.019184
trg,synth_cells,56875
trg,timed_endpoints,42219
trg,wire_length_um,690437
