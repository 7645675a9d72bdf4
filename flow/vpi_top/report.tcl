# ============================================================================
# report.tcl: floorplan figures and global-route congestion of the top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] plan.tcl]

set plan [top_plan]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [dict get $plan dbu]
set report [open $::env(REPORT_FILE) w]
set failures {}

proc line {label value {unit ""}} {
  upvar report report
  puts $report [format "%-40s %-28s %s" $label $value $unit]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

puts $report "Outline"
line "die polygon" [join [microns [dict get $plan die]] " "] um
line "bounding box" [join [microns [list [dict get $plan die_width] [dict get $plan die_height]]] " x "] um
line "west arm width" [microns [dict get $plan west_arm_width]] um
line "south arm depth" [microns [dict get $plan south_arm_depth]] um
line "south port buffer band" [microns [dict get $plan south_band]] um
line "west port buffer band" [microns [dict get $plan west_band]] um
set core_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_area [expr {$core_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
line "row area" [format %.0f $core_area] um2
puts $report ""

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

puts $report "Partitions"
dict for {name origin} [dict get $plan origins] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  line $name "[[$inst getMaster] getName] $orient" "at [join [microns [list $x $y]] " "] um"
  if {[list $x $y] ne $origin} {
    lappend failures "$name is not at its planned origin"
  }
  if {$orient ni {R0 MX MY R180}} {
    lappend failures "$name is rotated ($orient)"
  }
}
dict for {name gap} [dict get $plan channels] {
  line "channel $name" [microns $gap] um
}

# Without a timing view, paths into and out of a partition are not timed.
foreach variant {vpi_partition_north vpi_partition_east} {
  set view [expr {[llength [get_lib_cells -quiet */$variant]] > 0 ? "read" : "none, its paths are untimed"}]
  line "$variant timing view" $view
}
puts $report ""

# ----------------------------------------------------------------------------
# Corridor
# ----------------------------------------------------------------------------

# Tracks of the routing strip, counted from the track grids of M4 and M6.
set strip [dict get $plan corridor_route]
set strip_floor [dict get $plan repeater_band]
set tracks 0
foreach layer_name {M4 M6} {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  set strip_tracks($layer_name) 0
  foreach y [$grid getGridY] {
    if {$y >= $strip_floor && $y < $strip_floor + $strip} {
      incr strip_tracks($layer_name)
    }
  }
  incr tracks $strip_tracks($layer_name)
}
set wires [dict get $plan corridor_wires]
puts $report "Corridor"
line "wires at the bend" $wires
line "M4 and M6 tracks in the routing strip" "$strip_tracks(M4) + $strip_tracks(M6) = $tracks"
line "routing strip" [microns $strip] um
line "repeater rows" [microns $strip_floor] um
line "planned track use" [format "%.1f" [expr {100.0 * $wires / $tracks}]] %
puts $report ""

# ----------------------------------------------------------------------------
# Port buffer bands
# ----------------------------------------------------------------------------

# Every fabric port drives or is driven by one fixed BUFx2 in its band, and
# along each edge the buffers follow the pins.
set south_depth [dict get $plan south_arm_depth]
set west_width [dict get $plan west_arm_width]
set in_band 0
set out_of_band 0
foreach bterm [$block getBTerms] {
  if {![string match fabric_* [$bterm getName]]} {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  set inst [[lindex $iterms 0] getInst]
  set box [$inst getBBox]
  set pin [$bterm getBBox]
  if {[$pin xMin] >= $west_width} {
    set inside [expr {[$box yMin] >= $south_depth - [dict get $plan south_band] && [$box yMax] <= $south_depth}]
    lappend order(south) [list [$pin xMin] [$box xMin]]
  } else {
    set inside [expr {[$box xMin] >= $west_width - [dict get $plan west_band] && [$box xMax] <= $west_width}]
    lappend order(west) [list [$pin yMin] [$box yMin]]
  }
  if {[llength $iterms] == 1 && $inside && [$inst isFixed]
      && [string match BUFx2_* [[$inst getMaster] getName]]} {
    incr in_band
  } else {
    incr out_of_band
  }
}
puts $report "Port buffer bands"
line "fabric ports buffered in their band" $in_band
line "fabric ports without a band buffer" $out_of_band
if {$out_of_band > 0} {
  lappend failures "$out_of_band fabric ports have no buffer in their band"
}
foreach side {south west} {
  set previous -1
  set reversed 0
  foreach entry [lsort -integer -index 0 $order($side)] {
    if {[lindex $entry 1] < $previous} {
      incr reversed
    }
    set previous [lindex $entry 1]
  }
  line "$side band buffers out of pin order" $reversed
  if {$reversed > 0} {
    lappend failures "$reversed buffers of the $side band are out of pin order"
  }
}
puts $report ""

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# A congestion report lists each gcell edge whose demand passes the
# capacity that the route allows, with its box.
proc congestion {file west_width corridor dbu} {
  set edges 0
  set worst 0
  set in_corridor 0
  set report [open $file]
  while {[gets $report text] >= 0} {
    if {[regexp {congestion:([0-9]+)} $text -> excess]} {
      incr edges
      set worst [expr {max($worst, $excess)}]
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text -> x1 y1 x2 y2]
        && $x1 * $dbu >= $west_width && $y2 * $dbu <= $corridor} {
      incr in_corridor
    }
  }
  close $report
  return [list $edges $worst $in_corridor]
}

# Overflow is judged on a route that may use every track. The route with
# the flow's capacity adjustment, whose guides are counted below, shows
# where detailed routing will be tight.
set corridor [dict get $plan corridor]
set full_file [file rootname $::env(CONGESTION_FILE)]_full.rpt
file delete -force $full_file $::env(CONGESTION_FILE)
source [file join [file dirname [info script]] routing.tcl]
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
global_route -allow_congestion -congestion_report_file $full_file
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_FILE)

puts $report "Global route"
foreach {label file} [list "all tracks" $full_file "adjusted capacity" $::env(CONGESTION_FILE)] {
  if {[file exists $file]} {
    lassign [congestion $file $west_width $corridor $dbu] edges worst in_corridor
  } else {
    lassign {0 0 0} edges worst in_corridor
  }
  line "gcell edges over $label" $edges "$in_corridor in the corridor, largest excess $worst"
  if {$label eq "all tracks" && $in_corridor > 0} {
    lappend failures "$in_corridor gcell edges in the corridor overflow"
  }
}

# Nets that cross a line across the corridor, by the horizontal layer of
# their guide there.
proc corridor_crossings {block x height} {
  set counts [dict create M2 0 M4 0 M6 0]
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      set box [$guide getBox]
      if {[dict exists $counts $layer] && [$box xMin] < $x && [$box xMax] > $x
          && [$box yMax] <= $height} {
        dict incr counts $layer
        break
      }
    }
  }
  return $counts
}

set north [[ord::get_db] findMaster vpi_partition_north]
set cuts [list \
  "entry into the bend" [expr {$west_width + $dbu}] \
  "under u_partition0" [expr {[lindex [dict get $plan origins u_partition0] 0] + [$north getWidth] / 2}] \
  "under u_partition1" [expr {[lindex [dict get $plan origins u_partition1] 0] + [$north getWidth] / 4}]]
foreach {label x} $cuts {
  set counts [corridor_crossings $block $x $corridor]
  set upper [expr {[dict get $counts M4] + [dict get $counts M6]}]
  line "corridor nets $label" "M2 [dict get $counts M2], M4 [dict get $counts M4], M6 [dict get $counts M6]" \
    [format "(M4 and M6 %.1f%% of %d tracks)" [expr {100.0 * $upper / $tracks}] $tracks]
}
puts $report ""

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

# Every shape and supply pin of both rails reaches the grid.
puts $report "Supply"
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    line "$net_name grid" "open"
    lappend failures "the $net_name grid has unconnected shapes or pins ($message)"
  } else {
    line "$net_name grid" "connected"
  }
}
puts $report ""

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# A rail has a bump at each point of its grid where the pad lies wholly on
# the L. The bump is given as points along every M9 strap of its rail that
# lies under the pad, five to a strap across the pad.
set pitch [dict get $plan bump_pitch]
set pad [expr {round($::env(BUMP_PAD_UM) * $dbu)}]
set die_width [dict get $plan die_width]
set die_height [dict get $plan die_height]
set bumps [open $::env(BUMP_FILE) w]
puts $bumps "# feed points of the top's bumps, layer and x y in um"
puts $bumps "\[power\]"
puts $report "Bumps"
dict for {net_name phase} [dict get $plan bump_phase] {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set points {}
  set count 0
  set bare 0
  for {set x $phase} {$x + $pad / 2 <= $die_width} {incr x $pitch} {
    for {set y $phase} {$y + $pad / 2 <= $die_height} {incr y $pitch} {
      set low_x [expr {$x - $pad / 2}]
      set high_x [expr {$x + $pad / 2}]
      set low_y [expr {$y - $pad / 2}]
      set high_y [expr {$y + $pad / 2}]
      set on_south_arm [expr {$high_y <= $south_depth}]
      set on_west_arm [expr {$high_x <= $west_width}]
      if {$low_x < 0 || $low_y < 0 || !($on_south_arm || $on_west_arm)} {
        continue
      }
      set columns {}
      foreach strap $straps {
        lassign $strap strap_low_x strap_low_y strap_high_x strap_high_y
        if {$strap_low_x >= $low_x && $strap_high_x <= $high_x
            && $strap_low_y <= $low_y && $strap_high_y >= $high_y} {
          lappend columns [expr {($strap_low_x + $strap_high_x) / 2}]
        }
      }
      if {[llength $columns] == 0} {
        incr bare
        continue
      }
      incr count
      foreach column [lsort -integer $columns] {
        foreach step {-2 -1 0 1 2} {
          lappend points [format {["M9", %.3f, %.3f]} [expr {double($column) / $dbu}] \
            [expr {double($y + $step * $pad / 4) / $dbu}]]
        }
      }
    }
  }
  puts $bumps "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
  line "$net_name bumps" $count "[llength $points] feed points on M9"
  if {$count == 0} {
    lappend failures "no bump of $net_name lands on the L"
  }
  if {$bare > 0} {
    lappend failures "$bare bumps of $net_name have no M9 strap of their rail under the pad"
  }
}
close $bumps
puts $report ""

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
close $report
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
