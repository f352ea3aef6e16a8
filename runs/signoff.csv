name,figure,value
pilotfish_spl,bench_cycles,39733
pilotfish_spl,bench_input_pixels_per_cycle,4
pilotfish_spl,bench_input_toggle_rate,1
pilotfish_spl,bench_output_toggle_rate,0.75
pilotfish_spl,bench_virus_from_ns,150337
pilotfish_spl,bench_virus_to_ns,154532
pilotfish_spl,bench_window_lower_input_pixels_per_cycle,4
pilotfish_spl,bench_window_upper_input_pixels_per_cycle,4
pilotfish_spl,cell_area_um2,1.42153e+06
pilotfish_spl,core_area_um2,4.81217e+06
pilotfish_spl,core_aspect,1.37451
pilotfish_spl,die_area_um2,5.08454e+06
pilotfish_spl,excepted_endpoints,3708
pilotfish_spl,exceptions,14
pilotfish_spl,hold_slack_ns,-1.01502
pilotfish_spl,max_delays_ns,8.474
pilotfish_spl,period_ns,8.474
pilotfish_spl,power_mw,111.281
pilotfish_spl,setup_slack_ns,-1.03972
pilotfish_spl,synth_cells,98394
pilotfish_spl,timed_endpoints,88059
pilotfish_spl,wire_length_um,6.19713e+06
