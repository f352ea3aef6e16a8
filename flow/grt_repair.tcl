# ============================================================================
# grt_repair.tcl   repairs on global routes, each routed again whole
# ============================================================================

# After design repair on the global routes, the flow's incremental global
# routing of the repaired nets ran for over 30 minutes without an end on
# runs E and F2 (849 and 494 new buffers), where the first routing of the
# whole design takes about 3.5 minutes. Each repair here is followed by a
# global routing of the whole design instead.
proc route_whole { } {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
  estimate_parasitics -global_routing
}

set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Slew, load and fanout
# Design repair buffers along Steiner trees and puts some buffers across the
# macro rows from their loads, so the channel buffers and feeds of
# route_prep.tcl are made again after it. On run K5's database this took
# the routing after the repair from 142 gcells over to 22.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
source [file join [file dirname [info script]] channel_buffers.tcl]
source [file join [file dirname [info script]] fanout_trees.tcl]
detailed_placement
route_whole

# Setup and hold
repair_timing_helper
detailed_placement
route_whole
report_worst_slack -max
report_worst_slack -min
report_tns

# Antennas on the final routes
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
write_guides $::env(RESULTS_DIR)/route.guide
