# ============================================================================
# place_repair.tcl   setup repair at placement, then the placed checks
# ============================================================================

# Long wires get repeaters first: unbuffered, run F2's worst path on the
# global routes had two segments of 0.63 and 0.66 pF that took 1.7 ns each.
# Setup repair against placement parasitics, before the clock tree. Buffer
# removal is left out: its slew estimate stalled the first move for over 20
# minutes on this design. The repair covers the worst fifth of the endpoints.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_wire_length $::env(MAX_WIRE_UM)
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -repair_tns 20

# Repair moves and adds cells, so legalize again
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

source flow/placed_checks.tcl
