name,figure,value
mbe,bench_cycles,67689
mbe,bench_pixels_per_kcycle,726
mbe,bench_window_end_ns,678065
mbe,bench_window_start_ns,1175
mbe,cell_area_um2,835288
mbe,core_area_um2,4.68529e+06
mbe,die_area_um2,4.78453e+06
mbe,excepted_endpoints,8
mbe,exceptions,8
mbe,hold_slack_ns,0.085218
mbe,max_delays_ns,5
mbe,period_ns,10
mbe,power_mw,64.7865
mbe,setup_slack_ns,1.81223
mbe,synth_cells,29138
mbe,timed_endpoints,36063
mbe,wire_length_um,2.73115e+06
