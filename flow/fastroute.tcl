# ============================================================================
# fastroute.tcl   signal layers and global routing capacity
# ============================================================================

set_routing_layers -signal Metal2-Metal5

# Crowding Metal2 slows detailed routing, so the lower layers keep more room
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
