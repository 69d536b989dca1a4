name,figure,value
mbe,bench_cycles,67689
mbe,bench_pixels_per_kcycle,670
mbe,bench_window_end_ns,678065
mbe,bench_window_start_ns,1175
mbe,bench_workload_pixels_per_kcycle,726
mbe,cell_area_um2,888359
mbe,core_area_um2,4.68529e+06
mbe,die_area_um2,4.78453e+06
mbe,excepted_endpoints,12
mbe,exceptions,12
mbe,hold_slack_ns,0.07263
mbe,max_delays_ns,5
mbe,period_ns,10
mbe,power_mw,54.208
mbe,release_pixels_per_kcycle,670
mbe,setup_slack_ns,2.42964
mbe,synth_cells,30345
mbe,timed_endpoints,37150
mbe,wire_length_um,3.15714e+06
mbe125,bench_cycles,67689
mbe125,bench_pixels_per_kcycle,670
mbe125,bench_window_end_ns,542452
mbe125,bench_window_start_ns,940
mbe125,bench_workload_pixels_per_kcycle,726
mbe125,cell_area_um2,888359
mbe125,core_area_um2,4.68529e+06
mbe125,die_area_um2,4.78453e+06
mbe125,excepted_endpoints,12
mbe125,exceptions,12
mbe125,hold_slack_ns,0.07263
mbe125,max_delays_ns,4
mbe125,period_ns,8
mbe125,power_mw,67.738
mbe125,release_pixels_per_kcycle,670
mbe125,setup_slack_ns,0.429644
mbe125,synth_cells,30345
mbe125,timed_endpoints,37150
mbe125,wire_length_um,3.15714e+06
mbe_compact,bench_cycles,67689
mbe_compact,bench_pixels_per_kcycle,670
mbe_compact,bench_window_end_ns,678065
mbe_compact,bench_window_start_ns,1175
mbe_compact,bench_workload_pixels_per_kcycle,726
mbe_compact,cell_area_um2,874067
mbe_compact,core_area_um2,3.56752e+06
mbe_compact,die_area_um2,3.65283e+06
mbe_compact,excepted_endpoints,12
mbe_compact,exceptions,12
mbe_compact,hold_slack_ns,0.084035
mbe_compact,max_delays_ns,5
mbe_compact,period_ns,10
mbe_compact,power_mw,54.7111
mbe_compact,release_pixels_per_kcycle,670
mbe_compact,setup_slack_ns,2.54042
mbe_compact,synth_cells,30345
mbe_compact,timed_endpoints,37009
mbe_compact,wire_length_um,3.03248e+06
mbe_eco2,bench_cycles,67689
mbe_eco2,bench_pixels_per_kcycle,726
mbe_eco2,bench_window_end_ns,678065
mbe_eco2,bench_window_start_ns,1175
mbe_eco2,cell_area_um2,882339
mbe_eco2,core_area_um2,4.68529e+06
mbe_eco2,die_area_um2,4.78453e+06
mbe_eco2,excepted_endpoints,12
mbe_eco2,exceptions,12
mbe_eco2,hold_slack_ns,0.054195
mbe_eco2,max_delays_ns,5
mbe_eco2,period_ns,10
mbe_eco2,power_mw,55.9572
mbe_eco2,setup_slack_ns,1.48733
mbe_eco2,synth_cells,30714
mbe_eco2,timed_endpoints,36540
mbe_eco2,wire_length_um,3.16407e+06
mbe_metal_eco,bench_cycles,67689
mbe_metal_eco,bench_pixels_per_kcycle,726
mbe_metal_eco,bench_window_end_ns,678065
mbe_metal_eco,bench_window_start_ns,1175
mbe_metal_eco,cell_area_um2,884839
mbe_metal_eco,core_area_um2,4.68529e+06
mbe_metal_eco,die_area_um2,4.78453e+06
mbe_metal_eco,excepted_endpoints,12
mbe_metal_eco,exceptions,12
mbe_metal_eco,hold_slack_ns,0.038704
mbe_metal_eco,max_delays_ns,5
mbe_metal_eco,period_ns,10
mbe_metal_eco,power_mw,54.7749
mbe_metal_eco,setup_slack_ns,1.29963
mbe_metal_eco,synth_cells,30714
mbe_metal_eco,timed_endpoints,36570
mbe_metal_eco,wire_length_um,3.18012e+06
