name,figure,value
pilotfish_spl,bench_cycles,39733
pilotfish_spl,bench_input_pixels_per_cycle,4
pilotfish_spl,bench_input_toggle_rate,1
pilotfish_spl,bench_output_toggle_rate,0.75
pilotfish_spl,bench_virus_from_ns,150337
pilotfish_spl,bench_virus_to_ns,154532
pilotfish_spl,bench_window_lower_input_pixels_per_cycle,4
pilotfish_spl,bench_window_upper_input_pixels_per_cycle,4
pilotfish_spl,cell_area_um2,1.52437e+06
pilotfish_spl,core_area_um2,4.87296e+06
pilotfish_spl,core_aspect,1.37515
pilotfish_spl,die_area_um2,5.14703e+06
pilotfish_spl,excepted_endpoints,4648
pilotfish_spl,exceptions,14
pilotfish_spl,hold_slack_ns,0.001539
pilotfish_spl,max_delays_ns,8.474
pilotfish_spl,period_ns,8.474
pilotfish_spl,power_mw,98.7651
pilotfish_spl,setup_slack_ns,-0.673058
pilotfish_spl,synth_cells,104044
pilotfish_spl,timed_endpoints,89885
pilotfish_spl,wire_length_um,7.32968e+06
