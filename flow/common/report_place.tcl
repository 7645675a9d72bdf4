# ============================================================================
# report_place.tcl: placed timing at the slow corner, func mode
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# 5% on-chip variation, whatever the flow's copy of the SDC holds.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set report [open $::env(REPORT_FILE) w]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set slvt 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  if {[string match *_SL $master]} {
    incr slvt
  }
  if {[string match SDF* $master]} {
    incr scan_flops
  }
}

puts $report [format "%-22s %s" level $::env(DESIGN_NAME)]
puts $report [format "%-22s %d" cells $cells]
puts $report [format "%-22s %d" scan_flops $scan_flops]
puts $report [format "%-22s %.1f" slvt_pct [expr {100.0 * $slvt / $cells}]]
puts $report [format "%-22s %.1f" cell_area_um2 $area]
puts $report [format "%-22s %.1f" wns_ps [sta::worst_slack -max]]
puts $report [format "%-22s %.1f" tns_ps [sta::total_negative_slack -max]]
puts $report ""

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# Logic depth counts the cells between start and end, buffers included.
puts $report [format "%-8s %-6s  %-60s %s" slack_ps depth startpoint endpoint]
set path_ends [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lrange $path_ends 0 9] {
  set start_pin [$path_end startpoint]
  set end_pin [$path_end endpoint]
  set ends {}
  foreach pin [list $start_pin $end_pin] {
    if {![$pin is_top_level_port]} {
      lappend ends [get_full_name [$pin instance]]
    }
  }
  set cells_on_path {}
  foreach pin [[$path_end path] pins] {
    if {![$pin is_top_level_port]} {
      set name [get_full_name [$pin instance]]
      if {[lsearch -exact $ends $name] < 0} {
        lappend cells_on_path $name
      }
    }
  }
  set depth [llength [lsort -unique $cells_on_path]]
  puts $report [format "%-8s %-6d  %-60s %s" [sta::format_time [$path_end slack] 1] $depth \
    [get_full_name $start_pin] [get_full_name $end_pin]]
}
close $report
