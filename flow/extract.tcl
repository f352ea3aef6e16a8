# ============================================================================
# extract.tcl   parasitics of a routed database, own session
# ============================================================================

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
