# ============================================================================
# band.tcl: fabric port buffers into the bands, in pin order
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

set plan [top_plan]
set block [ord::get_db_block]
set site_width [dict get $plan site_width]
set row_height [dict get $plan row_height]
set south_band [dict get $plan south_band]
set west_band [dict get $plan west_band]
set west_arm_width [dict get $plan west_arm_width]
set south_arm_depth [dict get $plan south_arm_depth]

# ----------------------------------------------------------------------------
# Band rows
# ----------------------------------------------------------------------------

# The south arm's band is the rows just under the inner edge, the west
# arm's is the row pieces between the partitions and the inner edge. The
# top rows of the south band run on into the bend, so a row counts only
# with its part east of the bend. Each row keeps a list of the spans that
# cells already hold there (end caps and taps, then the buffers as they are
# placed).
set south_rows {}
set west_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $south_arm_depth - $south_band && [$box xMax] > $west_arm_width} {
    lappend south_rows [list $row [expr {max([$box xMin], $west_arm_width)}] [$box xMax]]
  } elseif {[$box xMin] >= $west_arm_width - $west_band && [$box yMin] >= $south_arm_depth} {
    lappend west_rows [list $row [$box xMin] [$box xMax]]
  }
}
if {[llength $south_rows] == 0 || [llength $west_rows] == 0} {
  utl::error FLW 960 "No band rows found ([llength $south_rows] south, [llength $west_rows] west)."
}

foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend fixed([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

proc span_is_free {spans low high} {
  foreach span $spans {
    if {$low < [lindex $span 1] && [lindex $span 0] < $high} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# One buffer per fabric port
# ----------------------------------------------------------------------------

# The buffers go in before global placement, and both they and the nets to
# the pins are kept from the flow's own port buffering and repair. The
# partition pins have no timing view yet, so the flow would leave most
# fabric inputs without a buffer.
set buffer_cell BUFx2_ASAP7_75t_R

# Func hold at FF into the north partitions' fabric inputs is decided by
# where the top's reference register lies against their clock, which moved
# by 10 ps between two placements (runs r11 and r12) and left 92 inputs of
# u_partition1 4.6 ps short, where r11 kept 4.4 ps. Each of those inputs
# gets a second BUFx2 ahead of its band buffer, about 11 ps at FF and 22 ps
# at SS on the short net between the two, against 57 ps of setup or more.
# The east partitions' inputs keep 15 ps of hold and as little as 11 ps of
# setup, so they keep one buffer.
set south_buffers {}
set west_buffers {}
set hold_buffers 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match fabric_* $port]} {
    continue
  }
  set net [$bterm getNet]
  if {[llength [$net getITerms]] != 1} {
    utl::error FLW 961 "Port $port reaches [llength [$net getITerms]] cells, not one partition pin."
  }
  set partition [[lindex [$net getITerms] 0] getInst]
  set name [string map {[ _ ] ""} $port]
  set buffer [insert_buffer -buffer_cell $buffer_cell -net $net \
    -buffer_name ${name}_band -net_name ${name}_band]
  set insts [list [$block findInst [get_full_name $buffer]]]
  if {[$bterm getIoType] eq "INPUT" && [[$partition getMaster] getName] eq "vpi_partition_north"} {
    set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets [[$bterm getNet] getName]] \
      -buffer_name ${name}_hold_band -net_name ${name}_hold_band]
    lappend insts [$block findInst [get_full_name $buffer]]
    incr hold_buffers
  }
  set_dont_touch [$bterm getNet]

  set pin [$bterm getBBox]
  foreach inst $insts {
    if {[$pin xMin] >= $west_arm_width} {
      lappend south_buffers [list $inst [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    } else {
      lappend west_buffers [list $inst [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    }
  }
}
utl::info FLW 966 "$hold_buffers north partition inputs take a second band buffer."

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Buffers go in pin order. Each takes the free site nearest to the point
# across from its pin, in the band row that leaves it nearest, so that the
# order along the edge is kept. They are then fixed and kept from resizing.
proc place_buffers {buffers rows along_x site_width} {
  upvar fixed fixed
  set placed 0
  set worst 0
  foreach entry [lsort -integer -index 1 $buffers] {
    lassign $entry inst target
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach band_row $rows {
      lassign $band_row row low high
      set box [$row getBBox]
      set y [$box yMin]
      if {!$along_x && ($target < $y - 2 * [$box dy] || $target > [$box yMax] + 2 * [$box dy])} {
        continue
      }
      set spans [expr {[info exists fixed($y)] ? $fixed($y) : {}}]
      set centre [expr {$along_x ? $target : ($low + $high) / 2}]
      set start [expr {[$box xMin] + (($centre - $width / 2 - [$box xMin]) / $site_width) * $site_width}]
      for {set step 0} {$step < 200} {incr step} {
        set found ""
        foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
          if {$x >= $low && $x + $width <= $high
              && [span_is_free $spans $x [expr {$x + $width}]]} {
            set found $x
            break
          }
        }
        if {$found ne ""} {
          break
        }
      }
      if {$found eq ""} {
        continue
      }
      if {$along_x} {
        set cost [expr {abs($found + $width / 2 - $target)}]
      } else {
        set cost [expr {abs($y + [$box dy] / 2 - $target) + abs($found - $start)}]
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $found $y [$row getOrient]]
      }
    }
    if {$best eq ""} {
      utl::error FLW 962 "No free site in the band for [$inst getName]."
    }
    lassign $best cost x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    lappend fixed($y) [list $x [expr {$x + $width}]]
    set worst [expr {max($worst, $cost)}]
    incr placed
  }
  return [list $placed $worst]
}

lassign [place_buffers $south_buffers $south_rows 1 $site_width] south_count south_worst
lassign [place_buffers $west_buffers $west_rows 0 $site_width] west_count west_worst

set dbu [dict get $plan dbu]
utl::info FLW 964 [format "Placed %d port buffers in the south band and %d in the west band, at most %.2f and %.2f um from their pins." \
  $south_count $west_count [expr {double($south_worst) / $dbu}] [expr {double($west_worst) / $dbu}]]

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------

# Each band along a partition is an exclusive region that holds that
# partition's port buffers alone. Without it, timing repair puts the
# repeaters of the far partitions' buses into the west band, the only rows
# beside the partitions, and their wires then crowd it.
set north_width [dict get $plan north_width]
set east_height [dict get $plan east_height]
set east_width [dict get $plan east_width]
set regions {}
foreach {name origin} [dict get $plan origins] {
  lassign $origin x y
  if {$x >= $west_arm_width} {
    set box [list $x [expr {$south_arm_depth - $south_band}] [expr {$x + $north_width}] $south_arm_depth]
  } else {
    set box [list $east_width $y $west_arm_width [expr {$y + $east_height}]]
  }
  set region [odb::dbRegion_create $block ${name}_band]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  lappend regions $region $box
}

set fenced 0
foreach entry [concat $south_buffers $west_buffers] {
  set inst_box [[lindex $entry 0] getBBox]
  foreach {region box} $regions {
    lassign $box low_x low_y high_x high_y
    if {[$inst_box xMin] >= $low_x && [$inst_box xMax] <= $high_x
        && [$inst_box yMin] >= $low_y && [$inst_box yMax] <= $high_y} {
      $region addInst [lindex $entry 0]
      incr fenced
      break
    }
  }
}
if {$fenced != $south_count + $west_count} {
  utl::error FLW 965 "Only $fenced of [expr {$south_count + $west_count}] port buffers lie in their fences."
}
