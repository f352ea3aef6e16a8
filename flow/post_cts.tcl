# ============================================================================
# post_cts.tcl   balance the tree, then port budgets and timing repair
# ============================================================================

source [file join [file dirname [info script]] clock_pins.tcl]

# Clock nets get parasitics only while their clocks are propagated
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_balance.tcl]
detailed_placement

# Port budgets count from the mean clock arrival at the registers, which
# the constraints measure once the tree is built
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Timing repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
