# ============================================================================
# outline.tcl: partition outline from the synthesized cell area
# ============================================================================

source [file join [file dirname [info script]] scan_twin.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cell area after the scan swap
# ----------------------------------------------------------------------------

set cell_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend banks $inst
    continue
  }
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set twin_name [scan_twin [$master getName]]
  if {$twin_name ne ""} {
    set twin [$db findMaster $twin_name]
    set width [expr {double([$twin getWidth]) / $dbu}]
  }
  set cell_area [expr {$cell_area + $width * $height}]
}

if {[llength $banks] != 2} {
  utl::error FLW 900 "Expected two scratchpad banks, found [llength $banks]."
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------

set utilization $::env(CORE_UTILIZATION_TARGET)
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set strip $::env(BANK_STRIP_UM)
set margin $::env(CORE_MARGIN_UM)

# The banks sit in a core corner with a halo on their inner sides only, and
# the strip between them is ordinary rows, so it counts as logic area.
set bank_block_width [expr {2 * $bank_width + 3 * $halo_x + $strip}]
set bank_block_height [expr {$bank_height + $halo_y}]
set blocked_area [expr {(2 * $bank_width + 3 * $halo_x) * $bank_block_height}]
set core_area [expr {$cell_area / $utilization + $blocked_area}]

# A square core gives the shortest wires. The logic beside the bank block
# must keep rows of at least 14 um, or they get no taps.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set side [expr {sqrt($core_area)}]
set core_width [expr {max($side, $bank_block_width + 14.0)}]
set core_width [expr {ceil($core_width / (20 * $site_width)) * 20 * $site_width}]
set core_height [expr {max($core_area / $core_width, $bank_block_height + 14.0)}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]

# The top's floorplan is built round the outline frozen with the RTL. A
# partition that needs less keeps it, so that the top stays as planned.
if {[info exists ::env(PARTITION_OUTLINE_UM)] && $::env(PARTITION_OUTLINE_UM) ne ""} {
  lassign $::env(PARTITION_OUTLINE_UM) frozen_width frozen_height
  if {$core_width > $frozen_width - 2 * $margin + 1e-6 || $core_height > $frozen_height - 2 * $margin + 1e-6} {
    utl::error FLW 901 [format "A core of %.3f x %.3f um does not fit the frozen outline of %.3f x %.3f um." \
      $core_width $core_height $frozen_width $frozen_height]
  }
  set core_width [expr {$frozen_width - 2 * $margin}]
  set core_height [expr {$frozen_height - 2 * $margin}]
}

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "%-28s %10.1f um2" "cell area with scan flops" $cell_area]
puts [format "%-28s %10.1f um2" "logic at $utilization" [expr {$cell_area / $utilization}]]
puts [format "%-28s %10.1f um2" "banks and halos" $blocked_area]
puts [format "%-28s %10.3f x %.3f um" "core" $core_width $core_height]
puts [format "%-28s %10.3f x %.3f um" "die" $die_width $die_height]
