# Trial record (run Y1, Run record: sign-off closure, section 4.25): the ECO stage's setup repair from the
# database after the skew step, with DBG_SKIP=1 (-skip_buffer_removal) and DBG_SKIP=0, one thread each,
# run by ORFS's 'run' target with the project's flow/config.mk. Kept as run, outside the build and CI.

# Trial: the ECO stage's setup repair from the database written after its skew step
source $::env(SCRIPTS_DIR)/load.tcl
load_design dbg_after_skew.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_2_route_$corner.spef
}
global_route -start_incremental
set extra {}
if { $::env(DBG_SKIP) } {
  set extra -skip_buffer_removal
}
set_debug_level RSZ repair_setup 1
if { [catch { repair_timing -setup -setup_margin 0.03 -repair_tns 100 -skip_gate_cloning -skip_pin_swap {*}$extra -verbose } err] } {
  puts "DBG repair_timing failed: $err"
} else {
  puts "DBG repair_timing passed"
}
report_worst_slack -max
report_tns
