# ============================================================================
# route_clean.tcl   reroute the last violations on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

# The route stage stops after its pass limit without repairing antennas
# (SKIP_ANTENNA_REPAIR_POST_DRT): its own repair reroutes in the same
# session, where the passes after the antenna repair ran on one thread for
# an hour each. Here the diodes go in first, and detailed routing from the
# routed database starts from its wires and works only where violations or
# new pins are.
set arguments [list \
  -output_drc $::env(REPORTS_DIR)/5_2_route_clean_drc.rpt \
  -droute_end_iter $::env(ROUTE_CLEAN_END_ITERATION) \
  -verbose 1]
if { [check_antennas] > 0 } {
  repair_antennas
}
detailed_route {*}$arguments
if { [check_antennas] > 0 } {
  repair_antennas
  detailed_route {*}$arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_clean_antennas.log

if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
utl::info FLW 1030 "Route cleanup: [detailed_route_num_drvs] violations left"

orfs_write_db $::env(RESULTS_DIR)/5_2_route_clean.odb
