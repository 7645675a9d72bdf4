# ============================================================================
# route_repair.tcl: mode input trees on global-route parasitics
# ============================================================================

# Under case analysis scan_enable and test_mode carry no slew, so the stock
# repairs leave their nets alone, while sign-off holds them to the limits.
# The case analysis is lifted for one design repair on the global routes,
# and the constraints are then read again.
global_route -start_incremental
unset_case_analysis [get_ports {scan_enable test_mode}]
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_mode_inputs.rpt

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -global_routing
