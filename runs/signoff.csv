name,figure,value
mbe,bench_cycles,67689
mbe,bench_pixels_per_kcycle,726
mbe,bench_window_end_ns,678065
mbe,bench_window_start_ns,1175
mbe,cell_area_um2,882339
mbe,core_area_um2,4.68529e+06
mbe,die_area_um2,4.78453e+06
mbe,excepted_endpoints,12
mbe,exceptions,12
mbe,hold_slack_ns,0.054195
mbe,max_delays_ns,5
mbe,period_ns,10
mbe,power_mw,55.9634
mbe,setup_slack_ns,1.48734
mbe,synth_cells,30766
mbe,timed_endpoints,36542
mbe,wire_length_um,3.16325e+06
