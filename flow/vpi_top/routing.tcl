# ============================================================================
# routing.tcl: routing layers and global-route capacity of the top
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

set plan [top_plan]

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)

# The port buffer band of the west arm is the only place beside the
# partitions that has the lower layers, so the router would run the far
# partition's buses up it on M3 and M5 and crowd the band. Most of its
# vertical capacity is taken away, which leaves those buses to M7 over
# u_partition2.
set band [microns [list \
  [dict get $plan east_width] [dict get $plan south_arm_depth] \
  [dict get $plan west_arm_width] [dict get $plan die_height]]]
foreach layer {M3 M5} {
  set_global_routing_region_adjustment $band -layer $layer -adjustment 0.9
}
