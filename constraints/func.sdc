# ============================================================================
# func.sdc   functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan is off in functional use
set_case_analysis 0 [get_ports scan_enable]
# The reset synchronizer is not bypassed in functional use
set_case_analysis 0 [get_ports test_mode]
# Memory BIST is idle in functional use
set_case_analysis 0 [get_ports bist_enable]

source constraints/at_speed.sdc

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# No common edge exists between the asynchronous clocks, so hold is not
# checked between them
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks HCLK]
set_false_path -hold -from [get_clocks HCLK] -to [get_clocks clk_core]
