# ============================================================================
# floorplan_north.mk: flow settings for the floorplan check's test
# ============================================================================

export DESIGN_NAME       = vpi_partition_north
export PLATFORM          = asap7
export CORE_UTILIZATION  = 54
export PLACE_DENSITY     = 0.60
export MACRO_PLACE_HALO  = 2 2
export MAX_ROUTING_LAYER = M6
