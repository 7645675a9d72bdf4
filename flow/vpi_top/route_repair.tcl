# ============================================================================
# route_repair.tcl: repairs on global-route parasitics
# ============================================================================

global_route -start_incremental

# ----------------------------------------------------------------------------
# Repeaters ahead of the near partitions
# ----------------------------------------------------------------------------

# A bus to a far partition crosses the near one on M7, where no repeater can
# stand, so its last top driver must sit at the near partition's edge. The
# repair placed some of them 80 um short of it, which left the far pins over
# their slew limit. Each such net gets a BUFx12f 4 um outside the crossed
# partition, on the line from its driver to the far pin, where the driver
# stands over 20 um from that point. The repairs that follow keep them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}

proc crossing_point {x0 y0 x1 y1 box} {
  lassign $box left bottom right top
  if {$x0 < $left && $x1 > $right && $y1 > $bottom && $y1 < $top} {
    return [list [expr {$left - 4.0}] $y1]
  }
  if {$x0 > $right && $x1 < $left && $y1 > $bottom && $y1 < $top} {
    return [list [expr {$right + 4.0}] $y1]
  }
  if {$y0 < $bottom && $y1 > $top && $x1 > $left && $x1 < $right} {
    return [list $x1 [expr {$bottom - 4.0}]]
  }
  if {$y0 > $top && $y1 < $bottom && $x1 > $left && $x1 < $right} {
    return [list $x1 [expr {$top + 4.0}]]
  }
  return {}
}

set edge_repeaters 0
foreach far $partitions {
  foreach iterm [$far getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$driver getAvgXY] found x0 y0
    lassign [$iterm getAvgXY] found x1 y1
    foreach near $partitions {
      if {$near eq $far} {
        continue
      }
      set box [$near getBBox]
      set microns [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
      set point [crossing_point [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
                   [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] $microns]
      if {![llength $point] || hypot([lindex $point 0] - double($x0) / $dbu, [lindex $point 1] - double($y0) / $dbu) < 20.0} {
        continue
      }
      set pin [get_pins [string map {[ \\[ ] \\]} "[$far getName]/[[$iterm getMTerm] getName]"]]
      set repeater [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $pin -location $point \
                      -buffer_name edge_repeater -net_name edge_repeater]
      set_dont_touch $repeater
      incr edge_repeaters
      break
    }
  }
}
utl::info FLW 1110 "$edge_repeaters repeaters placed at the edges of crossed partitions."

# ----------------------------------------------------------------------------
# Repeaters at the partitions' mode pins
# ----------------------------------------------------------------------------

# In run r12 one wire of 5.8 kOhm carried scan_enable past u_partition0 to
# u_partition1, whose pin then saw 425 ps of slew on these estimates and
# 330 ps at sign-off, over its 312 ps limit, and no repair here mended it.
# Each partition's scan_enable and test_mode pin now has a kept BUFx12f of
# its own 4 um outside the partition's edge, so that the repairs size the
# nets up to these repeaters like any other net in open rows.
set mode_repeaters 0
foreach partition $partitions {
  if {![string match vpi_partition_* [[$partition getMaster] getName]]} {
    continue
  }
  set box [$partition getBBox]
  foreach pin_name {scan_enable test_mode} {
    set iterm [$partition findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                   [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set edge [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    set point_x [expr {double($x) / $dbu}]
    set point_y [expr {double($y) / $dbu}]
    switch $edge {
      0 { set point_x [expr {double([$box xMin]) / $dbu - 4.0}] }
      1 { set point_x [expr {double([$box xMax]) / $dbu + 4.0}] }
      2 { set point_y [expr {double([$box yMin]) / $dbu - 4.0}] }
      3 { set point_y [expr {double([$box yMax]) / $dbu + 4.0}] }
    }
    set pin [get_pins "[$partition getName]/$pin_name"]
    set repeater [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $pin \
                    -location [list $point_x $point_y] -buffer_name mode_repeater -net_name mode_repeater]
    set_dont_touch $repeater
    incr mode_repeaters
  }
}
detailed_placement
utl::info FLW 1109 "$mode_repeaters repeaters placed at the partitions' mode pins."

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
