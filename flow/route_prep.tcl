# ============================================================================
# route_prep.tcl   layer settings and channel feeds before global routing
# ============================================================================

source [file join [file dirname [info script]] fastroute.tcl]

# Buffering and repair put some buffers across a macro row from their
# loads. Buffers that serve one column leave the channels, the nets that
# still cross a row are fed through the columns, and the buffers are
# legalized.
source [file join [file dirname [info script]] channel_buffers.tcl]
source [file join [file dirname [info script]] fanout_trees.tcl]
detailed_placement
check_placement
