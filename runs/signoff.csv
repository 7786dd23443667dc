name,figure,value
trg,bench_cycles,25153
trg,bench_descriptors_per_kcycle,1000
trg,bench_frequent_fires_descriptors_per_kcycle,1000
trg,bench_storm_lost_edges,0
trg,bench_storm_windows_with_lost_edges,0
trg,cell_area_um2,9229.48
trg,core_area_um2,33393.1
trg,die_area_um2,34209.1
trg,excepted_endpoints,162
trg,exceptions,14
trg,hold_slack_ns,-0.080435
trg,max_delays_ns,11
trg,period_ns,1
trg,power_mw,94.4099
trg,setup_slack_ns,-0.070852
trg,synth_cells,54508
trg,timed_endpoints,39702
trg,wire_length_um,691650
