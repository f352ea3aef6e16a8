# ============================================================================
# eco.tcl   timing and electrical repair on the routed database
# ============================================================================
# A scripted stage after detailed routing and fill, which flow.mk runs
# through ORFS's run target. One round: extracted parasitics, repair of
# slew, load and fanout, then of setup and hold, legalisation of the new and
# resized cells, and routing again. It writes 5_4_eco.odb beside the routed
# database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc eco_parasitics { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(OBJECTS_DIR) $name.spef]
  write_spef $spef
  read_spef $spef
}

proc eco_report { label } {
  puts "ECO $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}


eco_parasitics eco_before
eco_report "before repair"

remove_fillers
global_route -start_incremental
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Slew, load and fanout first, then setup and hold at the flow's margins
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# Only new and resized cells move in legalisation
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every wire is made again. Routing only the touched nets beside the kept
# wires did not converge on run D3 (787,674 violations in the router's first
# pass, against 42,044 for the whole design), and repair also re-encodes
# wires that it does not change, some of which the router reads as
# diagonal segments (DRT-1010).
set rerouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 970 "ECO takes the wires of $rerouted nets off for routing"
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

eco_parasitics eco_after
eco_report "after repair"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
