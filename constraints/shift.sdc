# ============================================================================
# shift.sdc   scan shift and capture constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# test_mode bypasses reset_sync so the tester controls the reset from its pin.
# It is set while rst_core_n is low, when both inputs of the bypass are low,
# and held for the whole test, so its own change needs no timing.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clock ports are driven from one 25 MHz tester clock in shift and in
# capture, so the two clocks share their edges and every path between them
# is timed.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

create_clock -name HCLK -period 40.0 [get_ports HCLK]
set_clock_uncertainty -setup 0.30 [get_clocks HCLK]
set_clock_uncertainty -hold  0.05 [get_clocks HCLK]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core HCLK}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port delays, 10 ns from the tester clock at every port
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set bus_outside  [at_mean_arrival HCLK]

# Input stream, panels, reset and test pins
set_input_delay  {*}$core_outside -max 10.0 [get_ports {in_data[*] in_valid in_sol in_sof rst_core_n test_mode scan_in[*] bist_enable}]
set_input_delay  {*}$core_outside -min 0.0  [get_ports {in_data[*] in_valid in_sol in_sof rst_core_n test_mode scan_in[*] bist_enable}]
set_output_delay {*}$core_outside -max 10.0 [get_ports {in_ready panel* scan_out[*] bist_done bist_fail}]
set_output_delay {*}$core_outside -min 0.0  [get_ports {in_ready panel* scan_out[*] bist_done bist_fail}]

# scan_enable has no case analysis, so its tree to every SCE pin, the shift
# paths and the capture paths are all timed from this delay
set_input_delay  {*}$core_outside -max 10.0 [get_ports scan_enable]
set_input_delay  {*}$core_outside -min 0.0  [get_ports scan_enable]

# AHB-Lite register port
set_input_delay  {*}$bus_outside -max 10.0 [get_ports {HRESETn HSEL HADDR[*] HTRANS[*] HWRITE HSIZE[*] HWDATA[*] HREADY}]
set_input_delay  {*}$bus_outside -min 0.0  [get_ports {HRESETn HSEL HADDR[*] HTRANS[*] HWRITE HSIZE[*] HWDATA[*] HREADY}]
set_output_delay {*}$bus_outside -max 10.0 [get_ports {HRDATA[*] HREADYOUT HRESP}]
set_output_delay {*}$bus_outside -min 0.0  [get_ports {HRDATA[*] HREADYOUT HRESP}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
