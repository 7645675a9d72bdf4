# ============================================================================
# route_timing.tcl: router's repair on extracted parasitics
# ============================================================================

# Scan paths between flip-flops under different clock gates reach the fast
# corner's hold limit only through the clock skew, which the detailed routes
# move by up to 20 ps from the global-route estimate. The router repairs
# them on extracted parasitics, routes the change and extracts again. The
# margin keeps every level's worst hold at sign-off at or above release
# 1.0's (16.3 ps north, 15.5 ps east), which a margin of 5 ps left at 11.9.
repair_routed_timing -hold_margin 18 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
