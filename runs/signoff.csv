name,figure,value
mbe,bench_cycles,67689
mbe,bench_pixels_per_kcycle,726
mbe,bench_window_end_ns,678065
mbe,bench_window_start_ns,1175
mbe,cell_area_um2,804420
mbe,core_area_um2,4.68529e+06
mbe,die_area_um2,4.78453e+06
mbe,excepted_endpoints,8
mbe,exceptions,8
mbe,hold_slack_ns,0.03251
mbe,max_delays_ns,5
mbe,period_ns,10
mbe,power_mw,53.8877
mbe,setup_slack_ns,1.65831
mbe,synth_cells,28604
mbe,timed_endpoints,35032
mbe,wire_length_um,2.70814e+06
