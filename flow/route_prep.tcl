# ============================================================================
# route_prep.tcl   layer settings and channel feeds before global routing
# ============================================================================

source [file join [file dirname [info script]] fastroute.tcl]

# Buffering and repair put some buffers across a macro row from their
# loads. Those nets are fed through the columns, and the new buffers are
# legalized.
source [file join [file dirname [info script]] fanout_trees.tcl]
detailed_placement
check_placement

# With overflow left, the flow's incremental routes after repair would stop
# on it. They take -allow_congestion as the first route does.
rename global_route global_route_checked
proc global_route { args } {
  if { "-end_incremental" in $args } {
    lappend args -allow_congestion
  }
  global_route_checked {*}$args
}
