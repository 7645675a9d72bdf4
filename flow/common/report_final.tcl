# ============================================================================
# report_final.tcl: routed timing of one mode at both corners
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)

# Each corner reads the extracted file itself, or the fast corner keeps
# estimates on some nets.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

set mode $::env(REPORT_MODE)
set report [open $::env(REPORT_FILE) w]

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------

foreach corner $::env(CORNERS) {
  puts $report [format "%-8s %-5s %-18s %10.1f" $mode $corner setup_wns_ps \
    [sta::worst_slack -max -corner $corner]]
  puts $report [format "%-8s %-5s %-18s %10.1f" $mode $corner setup_tns_ps \
    [sta::total_negative_slack -max -corner $corner]]
  puts $report [format "%-8s %-5s %-18s %10.1f" $mode $corner hold_wns_ps \
    [sta::worst_slack -min -corner $corner]]
  puts $report [format "%-8s %-5s %-18s %10.1f" $mode $corner hold_tns_ps \
    [sta::total_negative_slack -min -corner $corner]]
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner \
                        -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
      puts $report [format "%-8s %-5s %-4s %8s  %s -> %s" $mode $corner $delay \
        [sta::format_time [$path_end slack] 1] \
        [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
    }
  }
}
# ----------------------------------------------------------------------------
# Electrical limits
# ----------------------------------------------------------------------------

# Under case analysis the mode inputs carry no slew, yet sign-off holds their
# nets to the limits too, so they are lifted for this report.
unset_case_analysis [get_ports {scan_enable test_mode}]
tee -variable limits_log {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set violations 0
foreach line [split $limits_log "\n"] {
  if {[string match *VIOLATED* $line]} {
    incr violations
  }
}
puts $report [format "%-8s %-5s %-18s %10d" $mode all limit_violations $violations]

close $report
