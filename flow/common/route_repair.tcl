# ============================================================================
# route_repair.tcl: mode input trees on global-route parasitics
# ============================================================================

# scan_enable reaches every flip-flop, but under the mode's case analysis
# its nets carry no slew, and every stock repair leaves them alone. One of
# its inverters drove 16 loads over 60 um at 374 ps against a limit of
# 320 ps once routed. The case analysis is lifted for one design repair on
# the global routes, and the SDC is then read again.
global_route -start_incremental
unset_case_analysis [get_ports {scan_enable test_mode}]
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_mode_inputs.rpt

set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC_FILE)
estimate_parasitics -global_routing

