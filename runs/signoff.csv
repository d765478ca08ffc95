name,figure,value
tte,bench_cycles,33794
tte,bench_msym_per_s,399.995
tte,bench_workload_from_ns,94228
tte,bench_workload_to_ns,270228
tte,cell_area_um2,1.20473e+06
tte,core_area_um2,3.3144e+06
tte,die_area_um2,3.39546e+06
tte,excepted_endpoints,14742
tte,exceptions,14
tte,hold_slack_ns,0.047365
tte,max_delays_ns,6
tte,period_ns,8
tte,setup_slack_ns,-0.489685
tte,synth_cells,128447
tte,timed_endpoints,44461
tte,wire_length_um,4.19438e+06
