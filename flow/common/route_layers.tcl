# ============================================================================
# route_layers.tcl: global-route capacity over the banks
# ============================================================================

# Over the banks only M6 runs east to west, and the bank pins sit on M4, so
# the gcells along a bank's edge carry every wire that crosses or enters it.
# The detailed router closes these with far less than the platform's 25%
# reserve, which is lowered here per variant. The placer still sees 25% on
# every layer, since it reads the floorplan's setting.
foreach {layers adjustment} $::env(GLOBAL_ROUTE_RESERVE) {
  set_global_routing_layer_adjustment $layers $adjustment
}
