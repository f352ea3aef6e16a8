# ============================================================================
# eco_figures.tcl   timing and checks of the ECO stage's databases
# ============================================================================

set extract_script [file join [file dirname [info script]] extract.tcl]

# Extraction reorders every wire that it reads, and the router then takes an
# extended point at the end of a reordered path for a diagonal segment
# (DRT-1010) and stops. Each database is therefore extracted in a session of
# its own, and the stage keeps its wires as routed.
proc eco_parasitics { odb } {
  set stem [file rootname [file tail $odb]]
  set ::env(EXTRACT_DB) $odb
  set ::env(EXTRACT_SPEF) $::env(OBJECTS_DIR)/$stem.spef
  exec {*}$::env(OPENROAD_CMD) -no_splash $::extract_script \
    >& $::env(LOG_DIR)/5_4_eco_extract_$stem.log

  # The kit's rules are nominal. Capacitance is 12% higher at the slow
  # corner and 12% lower at the fast one, as in sign-off.
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef $::env(OBJECTS_DIR)/${stem}_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $::env(EXTRACT_SPEF) > $spef
    read_spef -corner $corner $spef
  }
}

proc eco_figures { label } {
  global figures
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isFiller] } {
      incr cells
    }
  }
  # The fanout count crashes in a session whose fanout checks have not been
  # reported yet
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(REPORTS_DIR)/5_4_eco_checks_$label.rpt
  dict set figures $label [dict create \
    "setup WNS (ns)"         [format %.3f [worst_slack -max]] \
    "setup TNS (ns)"         [format %.3f [total_negative_slack -max]] \
    "setup endpoints"        [sta::endpoint_violation_count max] \
    "hold WNS slow (ns)"     [format %.3f [worst_slack -min -corner slow]] \
    "hold WNS fast (ns)"     [format %.3f [worst_slack -min -corner fast]] \
    "hold endpoints"         [sta::endpoint_violation_count min] \
    "slew violations"        [sta::max_slew_violation_count] \
    "capacitance violations" [sta::max_capacitance_violation_count] \
    "fanout violations"      [sta::max_fanout_violation_count] \
    "antenna nets"           [check_antennas] \
    "cells"                  $cells]
}
