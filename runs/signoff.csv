name,figure,value
trg,bench_cycles,25153
trg,bench_descriptors_per_kcycle,1000
trg,bench_frequent_fires_descriptors_per_kcycle,1000
trg,bench_storm_lost_edges,0
trg,bench_storm_windows_with_lost_edges,0
trg,cell_area_um2,8998.09
trg,core_area_um2,33393.1
trg,die_area_um2,34209.1
trg,excepted_endpoints,311
trg,exceptions,19
trg,hold_slack_ns,0.008857
trg,max_delays_ns,11
trg,period_ns,1
trg,power_mw,84.41
trg,setup_slack_ns,0.026093
trg,synth_cells,57798
trg,timed_endpoints,42219
trg,wire_length_um,679287
