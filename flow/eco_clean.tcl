# ============================================================================
# eco_clean.tcl   antennas, last violations and fill after the ECO
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_route.odb 5_4_eco_route.sdc

set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] eco_figures.tcl]

# Antennas and last violations
set arguments [list \
  -output_drc $::env(REPORTS_DIR)/5_4_eco_clean_drc.rpt \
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
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_clean_antennas.log
set left [detailed_route_num_drvs]
set unrouted [expr { ![design_is_routed] }]

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

# Figures before the repair and after the cleanup
set file [open $::env(RESULTS_DIR)/5_4_eco_before.dict]
set figures [dict create before [read $file]]
close $file
eco_parasitics $::env(RESULTS_DIR)/5_4_eco.odb
eco_figures after
dict set figures before "DRC violations" --
dict set figures after "DRC violations" $left
dict set figures before "cells added" --
dict set figures after "cells added" \
  [expr { [dict get $figures after cells] - [dict get $figures before cells] }]

puts [format "%-24s %12s %12s" figure before after]
foreach name [dict keys [dict get $figures after]] {
  puts [format "%-24s %12s %12s" $name [dict get $figures before $name] [dict get $figures after $name]]
}

# The database is written for inspection either way
utl::info FLW 1050 "ECO cleanup: $left violations left"
if { $left > 0 || $unrouted } {
  utl::error FLW 1044 "ECO routing left $left violations (unrouted nets: $unrouted)"
}
