# ============================================================================
# fill.tcl   filler cells ahead of detailed routing
# ============================================================================

filler_placement $::env(FILL_CELLS)
check_placement
