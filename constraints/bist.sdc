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
