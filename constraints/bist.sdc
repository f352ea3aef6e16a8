# ============================================================================
# bist.sdc   memory BIST mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# March C- runs on all twelve macros while bist_enable is held high
set_case_analysis 1 [get_ports bist_enable]
# Scan is off while BIST runs
set_case_analysis 0 [get_ports scan_enable]
# The reset synchronizer is not bypassed while BIST runs
set_case_analysis 0 [get_ports test_mode]

source constraints/at_speed.sdc

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# No common edge exists between the asynchronous clocks, so hold is not
# checked between them
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks HCLK]
set_false_path -hold -from [get_clocks HCLK] -to [get_clocks clk_core]
