# ============================================================================
# route_repair.tcl: mode input trees on global-route parasitics
# ============================================================================

# scan_enable reaches every flip-flop, but under the mode's case analysis
# its nets carry no slew, and every stock repair leaves them alone. One of
# its inverters drove 16 loads over 60 um at 374 ps against a limit of
# 320 ps once routed. The case analysis is lifted for one design repair on
# the global routes, and the SDC is then read again.
#
# The stock port buffering leaves inputs under case analysis alone, so
# test_mode reached its gates over a bare wire: in vpi_partition_east two
# AOI21 gates 77 and 120 um inside the edge, which gave the view's pin
# 27 fF and a slew limit of 228 ps, and the top's 208 um route to
# u_partition3 missed that at 332 ps on the release 1.1 closure layouts.
# test_mode gets a port buffer at its pin here, like the other inputs, and
# the design repair sizes it and the net behind it.
global_route -start_incremental
set block [ord::get_db_block]
lassign [[$block findBTerm test_mode] getFirstPinLocation] found pin_x pin_y
set dbu [$block getDbUnitsPerMicron]
set port_buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports test_mode]] \
                   -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
                   -buffer_name mode_port -net_name mode_port]
utl::info FLW 970 "test_mode has a port buffer at its pin."
unset_case_analysis [get_ports {scan_enable test_mode}]
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_mode_inputs.rpt

set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC_FILE)
estimate_parasitics -global_routing

