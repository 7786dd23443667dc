name,figure,value
trg,bench_cycles,25173
trg,bench_descriptors_per_kcycle,1000
trg,bench_frequent_fires_descriptors_per_kcycle,1000
trg,cell_area_um2,8735.24
trg,core_area_um2,32771.9
trg,die_area_um2,33580.3
trg,excepted_endpoints,162
trg,exceptions,14
trg,hold_slack_ns,-0.10742
trg,max_delays_ns,11
trg,period_ns,1
trg,power_mw,87.135
trg,setup_slack_ns,-0.106028
trg,synth_cells,51460
trg,timed_endpoints,37620
trg,wire_length_um,639801
