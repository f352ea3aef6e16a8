# ============================================================================
# route_prep.tcl   layer settings and channel feeds before global routing
# ============================================================================

source [file join [file dirname [info script]] fastroute.tcl]

# Run F2 left 85 gcells over at channel 0's mouths and along the east edge
# of its rows, 80 of them across on Metal3 and Metal5 (1 to 6 tracks over
# 28 to 31). With Metal3 held back by 0.05 and Metal5 by none it routed,
# but after design repair 28 gcells at the same mouths stayed over by 1 to
# 3 tracks through 60 rounds. Global routing keeps back none of either.
set_global_routing_layer_adjustment Metal3 0.00
set_global_routing_layer_adjustment Metal5 0.00

# Buffering and repair put some buffers across a macro row from their
# loads. Buffers that serve one column leave the channels, the nets that
# still cross a row are fed through the columns, and the buffers are
# legalized.
source [file join [file dirname [info script]] channel_buffers.tcl]
source [file join [file dirname [info script]] fanout_trees.tcl]
detailed_placement
check_placement
