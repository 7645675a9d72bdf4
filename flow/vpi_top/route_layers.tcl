# ============================================================================
# route_layers.tcl: global-route capacity for the detailed router
# ============================================================================

source [file join [file dirname [info script]] routing.tcl]

# The placer keeps the flow's 25% reserve on every layer, which spreads the
# bend's logic. The global route takes the lower reserve of GLOBAL_ROUTE_RESERVE,
# because the wires that cross the channel under u_partition3 and the south
# port buffer band need nearly every track there.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(GLOBAL_ROUTE_RESERVE)
