# ============================================================================
# place_repair.tcl   setup repair at placement, then the placed checks
# ============================================================================

# Setup repair against placement parasitics, before the clock tree. Buffer
# removal is left out: its slew estimate stalled the first move for over 20
# minutes on this design. The repair covers the worst fifth of the endpoints.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -repair_tns 20

# Repair moves and adds cells, so legalize again
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

source flow/placed_checks.tcl
