# ============================================================================
# flow.sdc   implementation constraints, test pins left free
# ============================================================================

# The flow runs without case analysis on scan_enable, test_mode and
# bist_enable. Shift paths and the reset bypass are then timed at 118 MHz,
# so they get hold repair and a buffered enable tree, and the func, bist and
# shift constraints each hold a subset of these paths at sign-off. Hold
# between the two clocks is kept here, although func and bist cut it,
# because in shift both clock ports carry the tester clock and the repairs
# must meet it there.
source constraints/at_speed.sdc

# ----------------------------------------------------------------------------
# BIST request
# ----------------------------------------------------------------------------

# bist_enable is held by case analysis in func (0) and bist (1). In shift it
# is a tester input like the others, timed for setup and hold from the
# shift constraints' input delays (minimum 0), so here it is free as well: a
# level that enters clk_core through a sync_cell, timed from the pin, with
# its hold checked so that the flow's hold repair meets the shift check.
# Its latest arrival counts from the clock's edge, as for rst_core_n; its
# earliest counts from the mean clock arrival at the registers, as in shift.
set_input_delay -clock clk_core -max 0.0 [get_ports bist_enable]
set_input_delay {*}$core_outside -min 0.0 -add_delay [get_ports bist_enable]
# Bound on its wire to the sync_cell, one clk_core period
set_max_delay 8.474 -ignore_clock_latency -from [get_ports bist_enable]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# scan_enable changes between shift and capture, and the shift constraints
# time it at 25 MHz. test_mode changes only while rst_core_n holds the core
# in reset, and every sign-off mode holds it by case analysis. Here both
# keep their hold checks, and their setup at 118 MHz, which a 12,000-load
# enable cannot meet behind the clock tree's latency, is not repaired.
set_false_path -setup -from [get_ports {scan_enable test_mode}]

# ----------------------------------------------------------------------------
# Test pins into the HCLK domain
# ----------------------------------------------------------------------------

# In shift both clock ports carry the tester clock, so the test pins reach
# the HCLK flops on the HCLK edge as well. Launched on clk_core, their arrival
# holds the clk_core tree's latency, which the crossing bound to HCLK does
# not give back, so that launch is cut at the scan pins of the HCLK flops,
# and the HCLK launch at those of the clk_core flops. Neither occurs in any
# mode: shift times the two clocks as one.
set test_inputs [get_ports {scan_enable test_mode scan_in[*]}]
set_input_delay {*}$bus_outside -max 4.237 -add_delay $test_inputs
set_input_delay {*}$bus_outside -min 0.0   -add_delay $test_inputs
# Scan pins appear when the flops are swapped, after synthesis.
set hclk_scan_pins [get_pins -quiet -of_objects [all_registers -clock HCLK -cells] \
  -filter "name == SCE || name == SCD"]
set core_scan_pins [get_pins -quiet -of_objects [all_registers -clock clk_core -cells] \
  -filter "name == SCE || name == SCD"]
set gate_scan_pins [get_pins -quiet -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1"] \
  -filter "name == SCE"]
if { [llength $hclk_scan_pins] } {
  set_false_path -setup -from [get_clocks clk_core] -to $hclk_scan_pins
  set_false_path -setup -from [get_clocks HCLK] -to [concat $core_scan_pins $gate_scan_pins]
}
