name,figure,value
tte,bench_cycles,33794
tte,bench_msym_per_s,399.995
tte,bench_workload_from_ns,94228
tte,bench_workload_to_ns,270228
tte,cell_area_um2,1.21555e+06
tte,core_area_um2,3.3144e+06
tte,die_area_um2,3.39546e+06
tte,excepted_endpoints,12784
tte,exceptions,14
tte,hold_slack_ns,0.068861
tte,max_delays_ns,6
tte,period_ns,8
tte,power_mw,83.4629
tte,setup_slack_ns,0.163566
tte,synth_cells,128558
tte,timed_endpoints,42566
tte,wire_length_um,4.18271e+06
