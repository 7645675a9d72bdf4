# ============================================================================
# route_repair.tcl: repairs on global-route parasitics
# ============================================================================

global_route -start_incremental

# ----------------------------------------------------------------------------
# Mode inputs
# ----------------------------------------------------------------------------

# Under case analysis scan_enable and test_mode carry no slew, so the stock
# repairs leave their nets alone, while sign-off holds them to the limits.
# The case analysis is lifted for one design repair, and the constraints
# are then read again.
unset_case_analysis [get_ports {scan_enable test_mode}]
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

# The fabric paths through the kept band buffers can't take hold buffers.
# Left free, hold repair spent over 5,000 buffers elsewhere without moving
# them, so it is held to 2% of the cells and what stays is in the report.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 2 -warn_on_max_buffer_count -verbose
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
