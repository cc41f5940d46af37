name,figure,value
lock_slice,bench_cycles,9264
lock_slice,bench_same_row_ops_per_kcycle,1000
lock_slice,cell_area_um2,2485.64
lock_slice,core_area_um2,8273.32
lock_slice,die_area_um2,8485.37
lock_slice,excepted_endpoints,0
lock_slice,exceptions,4
lock_slice,hold_slack_ns,0.007876
lock_slice,period_ns,1.176
lock_slice,power_mw,56.1639
lock_slice,setup_slack_ns,0.053967
lock_slice,synth_cells,11813
lock_slice,timed_endpoints,17704
lock_slice,wire_length_um,100549
