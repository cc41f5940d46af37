name,figure,value
lock_coordinator,bench_cycles,23542
lock_coordinator,bench_ops_per_kcycle,1000
lock_coordinator,bench_peak_ops_per_kcycle,1000
lock_coordinator,bench_reserve_rate_1,333
lock_coordinator,bench_reserve_rate_2,666
lock_coordinator,bench_reserve_rate_3,1000
lock_coordinator,bench_reserve_rate_4,1000
lock_coordinator,bench_workload_from_ns,3788
lock_coordinator,bench_workload_to_ns,27309
lock_coordinator,cell_area_um2,7855.51
lock_coordinator,core_area_um2,61586.9
lock_coordinator,die_area_um2,62184.6
lock_coordinator,excepted_endpoints,284
lock_coordinator,exceptions,12
lock_coordinator,hold_slack_ns,0.007741
lock_coordinator,max_delays_ns,1.176
lock_coordinator,period_ns,1.176
lock_coordinator,power_mw,274.27
lock_coordinator,setup_slack_ns,0.113314
lock_coordinator,synth_cells,36518
lock_coordinator,timed_endpoints,48572
lock_coordinator,wire_length_um,617729
lock_slice,bench_cycles,9264
lock_slice,bench_same_row_ops_per_kcycle,1000
lock_slice,cell_area_um2,2499.43
lock_slice,core_area_um2,7937.69
lock_slice,die_area_um2,8143.91
lock_slice,excepted_endpoints,0
lock_slice,exceptions,4
lock_slice,hold_slack_ns,0.009828
lock_slice,period_ns,1.176
lock_slice,power_mw,56.3008
lock_slice,setup_slack_ns,0.038682
lock_slice,synth_cells,11813
lock_slice,timed_endpoints,17848
lock_slice,wire_length_um,124294
