# ============================================================================
# fastroute.tcl   signal layers and global routing capacity
# ============================================================================

set_routing_layers -signal Metal2-Metal5

# Every overflow left at global routing lay over the macro rows, where the
# router had put channel traffic on Metal5 when the channels' own tracks ran
# short, and then dropped into the channel across the row's edge. The
# channels carry their buses on Metal3 and Metal5, so those keep nearly all
# of their tracks. Metal2 keeps more room, since crowding it slows detailed
# routing.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.05
