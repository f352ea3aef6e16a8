# ============================================================================
# at_speed.sdc   clocks, ports and crossings at 118 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 8.474 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

create_clock -name HCLK -period 10.0 [get_ports HCLK]
set_clock_uncertainty -setup 0.30 [get_clocks HCLK]
set_clock_uncertainty -hold  0.05 [get_clocks HCLK]

# ----------------------------------------------------------------------------
# Crossings between HCLK and clk_core
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing enters a sync_cell or is data
# held stable under the synchronized apply handshake, so its wire is bounded
# to one clk_core period instead of being cut.
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks HCLK]
# Same bound for the configuration copy and the apply request
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks HCLK] -to [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core HCLK}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# The slow library allows 2.5 ns of slew, enough for a 1-drive gate to cross
# the die. A tighter limit has such wires buffered from placement on.
set_max_transition 0.75 [current_design]

# ----------------------------------------------------------------------------
# Port delays, from the mean clock arrival at the port registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set bus_outside  [at_mean_arrival HCLK]

# Input stream
set_input_delay  {*}$core_outside -max 5.5 [get_ports {in_data[*] in_valid in_sol in_sof}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {in_data[*] in_valid in_sol in_sof}]
set_output_delay {*}$core_outside -max 5.5 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports in_ready]

# Panel pixels, syncs and frequency words
set_output_delay {*}$core_outside -max 3.8 [get_ports panel*]
set_output_delay {*}$core_outside -min 0.0 [get_ports panel*]

# AHB-Lite register port. AHB releases HRESETn on an HCLK edge, so its
# release is timed as any other register port input, into the recovery and
# removal of the response registers and into the flops that sample it. Its
# assertion may come at any time, and the register file and the apply take
# it only through those samples.
set_input_delay  {*}$bus_outside -max 5.0 [get_ports {HRESETn HSEL HADDR[*] HTRANS[*] HWRITE HSIZE[*] HWDATA[*] HREADY}]
set_input_delay  {*}$bus_outside -min 0.0 [get_ports {HRESETn HSEL HADDR[*] HTRANS[*] HWRITE HSIZE[*] HWDATA[*] HREADY}]
set_output_delay {*}$bus_outside -max 5.0 [get_ports {HRDATA[*] HREADYOUT HRESP}]
set_output_delay {*}$bus_outside -min 0.0 [get_ports {HRDATA[*] HREADYOUT HRESP}]

# Test and BIST pins, half the period
set_input_delay  {*}$core_outside -max 4.237 [get_ports {scan_enable test_mode scan_in[*]}]
set_input_delay  {*}$core_outside -min 0.0   [get_ports {scan_enable test_mode scan_in[*]}]
set_output_delay {*}$core_outside -max 4.237 [get_ports {scan_out[*] bist_done bist_fail}]
set_output_delay {*}$core_outside -min 0.0   [get_ports {scan_out[*] bist_done bist_fail}]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# rst_core_n is asserted asynchronously and released through reset_sync. It
# is timed from the pin, and only its wire is bounded, to one clk_core period.
# Its delay counts from the clock's edge, not from the mean arrival, because
# the bound below gives back no clock latency.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
# Bound on the reset wire to reset_sync and, with test_mode free, to every flop
set_max_delay 8.474 -ignore_clock_latency -from [get_ports rst_core_n]
# A reset assertion has no clock edge to hold against
set_false_path -hold -from [get_ports rst_core_n]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
