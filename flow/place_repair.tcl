# ============================================================================
# place_repair.tcl   setup repair at placement, then the placed checks
# ============================================================================

# Setup repair against placement parasitics, before the clock tree
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# Repair moves and adds cells, so legalize again
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

source flow/placed_checks.tcl
