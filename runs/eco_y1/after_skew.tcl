# Trial record (run Y1, Run record: sign-off closure, section 4.25): flow/eco.tcl of a5c378c's parent with the
# setup repair replaced by the lines below, run by ORFS's 'run' target on a copy of run Y1's 5_2_route.odb;
# it writes the database after the skew step that trial.tcl reads. Kept as run, outside the build and CI.

orfs_write_db $::env(RESULTS_DIR)/dbg_after_skew.odb
set_debug_level RSZ repair_setup 2
if { [catch { repair_timing -setup -setup_margin 0.03 -repair_tns 100 -skip_gate_cloning -skip_pin_swap -verbose } err] } {
  puts "DBG repair_timing failed: $err"
  orfs_write_db $::env(RESULTS_DIR)/dbg_failed.odb
  exit 1
}
puts "DBG repair_timing passed"
exit 0
