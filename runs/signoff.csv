name,figure,value
pilotfish_spl,bench_cycles,39735
pilotfish_spl,bench_input_pixels_per_cycle,4
pilotfish_spl,bench_input_toggle_rate,1
pilotfish_spl,bench_output_toggle_rate,0.75
pilotfish_spl,bench_virus_from_ns,150354
pilotfish_spl,bench_virus_to_ns,154549
pilotfish_spl,bench_window_lower_input_pixels_per_cycle,4
pilotfish_spl,bench_window_upper_input_pixels_per_cycle,4
pilotfish_spl,cell_area_um2,1.58998e+06
pilotfish_spl,core_area_um2,4.81217e+06
pilotfish_spl,core_aspect,1.37451
pilotfish_spl,die_area_um2,5.08454e+06
pilotfish_spl,excepted_endpoints,4656
pilotfish_spl,exceptions,15
pilotfish_spl,hold_slack_ns,-0.007523
pilotfish_spl,max_delays_ns,8.474
pilotfish_spl,period_ns,8.474
pilotfish_spl,power_mw,101.034
pilotfish_spl,setup_slack_ns,-1.46424
pilotfish_spl,synth_cells,107771
pilotfish_spl,timed_endpoints,102349
pilotfish_spl,wire_length_um,7.42872e+06
