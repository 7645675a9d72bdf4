# ============================================================================
# plan.tcl: L outline and partition origins from the abstracts
# ============================================================================

# Every hook of the top sources this file and calls top_plan, so that the
# outline, the pins, the macros and the grid agree on one set of figures.
# All lengths are in database units.

proc top_plan {} {
  set db [ord::get_db]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]

  # --------------------------------------------------------------------------
  # Site, rows and tracks
  # --------------------------------------------------------------------------

  # Before the floorplan the site comes from the flow's setting, after it
  # from the rows, since later stages no longer carry that setting.
  set rows [[ord::get_db_block] getRows]
  if {[llength $rows] > 0} {
    set site [[lindex $rows 0] getSite]
  } else {
    set site NULL
    foreach lib [$db getLibs] {
      set site [$lib findSite $::env(PLACE_SITE)]
      if {$site ne "NULL"} {
        break
      }
    }
  }
  if {$site eq "NULL"} {
    utl::error FLW 940 "No placement site."
  }
  set site_width [$site getWidth]
  set row_height [$site getHeight]

  set m4_pitch [[$tech findLayer M4] getPitch]
  set m5_pitch [[$tech findLayer M5] getPitch]
  set m6_pitch [[$tech findLayer M6] getPitch]

  # A partition's pins sit on its own M4 and M5 tracks, so its origin must
  # fall on the top's tracks as well as on the site and row grid.
  set x_step [lcm $site_width $m5_pitch]
  set y_step [lcm $row_height $m4_pitch]

  # --------------------------------------------------------------------------
  # Partition abstracts
  # --------------------------------------------------------------------------

  foreach variant {north east} {
    set master [$db findMaster vpi_partition_$variant]
    if {$master eq "NULL"} {
      utl::error FLW 941 "No abstract of vpi_partition_$variant is loaded."
    }
    set width($variant) [$master getWidth]
    set height($variant) [$master getHeight]
  }

  # --------------------------------------------------------------------------
  # South-arm corridor
  # --------------------------------------------------------------------------

  # The corridor carries the top-facing pins of both south partitions where
  # it enters the bend. They are the north variant's pins on its south edge.
  set north [$db findMaster vpi_partition_north]
  set south_pins 0
  foreach mterm [$north getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box yMin] == 0} {
      incr south_pins
    }
  }
  set wires [expr {2 * $south_pins}]

  set tracks_per_um [expr {double($dbu) / $m4_pitch + double($dbu) / $m6_pitch}]
  set track_use $::env(CORRIDOR_TRACK_USE)
  set route_um [expr {$wires / $track_use / $tracks_per_um}]
  set route_width [snap_up [expr {round($route_um * $dbu)}] $row_height]
  set repeater_band [expr {$::env(CORRIDOR_REPEATER_ROWS) * $row_height}]
  set corridor [expr {$route_width + $repeater_band}]

  # --------------------------------------------------------------------------
  # Arms and bend
  # --------------------------------------------------------------------------

  # The south band keeps one row clear at the partition edge, where its rail
  # would lie half on the partition's obstruction, and one at the die edge,
  # where the grid drops a rail that lies half outside an inner edge. The
  # west band runs across the rows and needs neither.
  set south_band [expr {($::env(PORT_BAND_ROWS) + 2) * $row_height}]
  set west_band [expr {$::env(PORT_BAND_ROWS) * $row_height}]
  set west_arm_width [expr {$width(east) + $west_band}]
  set south_arm_depth [expr {$corridor + $height(north) + $south_band}]
  if {$west_arm_width % $site_width != 0} {
    utl::error FLW 942 "The west arm width is off the site grid."
  }

  # --------------------------------------------------------------------------
  # Partition origins
  # --------------------------------------------------------------------------

  set south_channel [expr {round($::env(SOUTH_CHANNEL_UM) * $dbu)}]
  set west_channel [expr {round($::env(WEST_CHANNEL_UM) * $dbu)}]

  set x0 [snap_nearest [expr {$west_arm_width + $south_channel}] $x_step]
  set x1 [snap_nearest [expr {$x0 + $width(north) + $south_channel}] $x_step]
  set y2 [snap_nearest [expr {$south_arm_depth + $west_channel}] $y_step]
  set y3 [snap_nearest [expr {$y2 + $height(east) + $west_channel}] $y_step]

  set origins [dict create \
    u_partition0 [list $x0 $corridor] \
    u_partition1 [list $x1 $corridor] \
    u_partition2 [list 0 $y2] \
    u_partition3 [list 0 $y3]]

  set channels [dict create \
    bend_to_u_partition0 [expr {$x0 - $west_arm_width}] \
    u_partition0_to_u_partition1 [expr {$x1 - $x0 - $width(north)}] \
    bend_to_u_partition2 [expr {$y2 - $south_arm_depth}] \
    u_partition2_to_u_partition3 [expr {$y3 - $y2 - $height(east)}]]
  set channel_limit [expr {round($::env(CHANNEL_MAX_UM) * $dbu)}]
  dict for {name gap} $channels {
    if {$gap > $channel_limit} {
      utl::error FLW 943 "Channel $name is [expr {double($gap) / $dbu}] um, over $::env(CHANNEL_MAX_UM) um."
    }
  }

  # --------------------------------------------------------------------------
  # M7 straps
  # --------------------------------------------------------------------------

  # The straps come in VDD and VSS pairs. One pair runs down the middle of the
  # west arm's port buffer band, whose row pieces no other strap reaches, and
  # the others follow at the strap pitch.
  set strap_width [expr {round($::env(M7_STRAP_WIDTH_UM) * $dbu)}]
  set strap_spacing [expr {round($::env(M7_STRAP_SPACING_UM) * $dbu)}]
  set strap_pitch [expr {round($::env(M7_STRAP_PITCH_UM) * $dbu)}]
  set pair_width [expr {2 * $strap_width + $strap_spacing}]
  set band_middle [expr {$width(east) + $west_band / 2}]
  set pair_offset [expr {($band_middle - $pair_width / 2) % $strap_pitch}]

  # --------------------------------------------------------------------------
  # Bumps
  # --------------------------------------------------------------------------

  # Each rail's bumps lie on a square grid of the bump pitch, VDD from a
  # quarter pitch and VSS from three quarters, in x and in y alike.
  set bump_pitch [expr {round($::env(BUMP_PITCH_UM) * $dbu)}]
  set bump_phase [dict create VDD [expr {$bump_pitch / 4}] VSS [expr {3 * $bump_pitch / 4}]]

  # --------------------------------------------------------------------------
  # Outline
  # --------------------------------------------------------------------------

  set die_width [expr {$x1 + $width(north)}]
  set die_height [expr {$y3 + $height(east)}]

  # The die is the L itself: the fabric's corner of the bounding box is not
  # part of it. The core leaves out the corridor's routing strip east of the
  # bend, so that no rows, rails or via stacks take its M4 and M6 tracks.
  # The repeater rows lie under the strip along the outer edge, where the
  # buses that drop from the partition pins do not cross them.
  set die [list \
    0 0  $die_width 0  $die_width $south_arm_depth \
    $west_arm_width $south_arm_depth  $west_arm_width $die_height  0 $die_height]
  set core [list \
    0 0  $die_width 0  $die_width $repeater_band \
    $west_arm_width $repeater_band  $west_arm_width $corridor \
    $die_width $corridor  $die_width [expr {$south_arm_depth - $row_height}] \
    $west_arm_width [expr {$south_arm_depth - $row_height}] \
    $west_arm_width $die_height  0 $die_height]

  return [dict create \
    dbu $dbu site_width $site_width row_height $row_height \
    north_width $width(north) north_height $height(north) \
    east_width $width(east) east_height $height(east) \
    south_pins $south_pins corridor_wires $wires tracks_per_um $tracks_per_um \
    corridor_route $route_width repeater_band $repeater_band corridor $corridor \
    south_band $south_band west_band $west_band \
    west_arm_width $west_arm_width south_arm_depth $south_arm_depth \
    die_width $die_width die_height $die_height \
    origins $origins channels $channels die $die core $core \
    pair_offset $pair_offset strap_pitch $strap_pitch strap_width $strap_width \
    pair_width $pair_width bump_pitch $bump_pitch bump_phase $bump_phase]
}

# ----------------------------------------------------------------------------
# Grid arithmetic
# ----------------------------------------------------------------------------

proc snap_up {value step} {
  return [expr {(($value + $step - 1) / $step) * $step}]
}

proc snap_nearest {value step} {
  return [expr {(($value + $step / 2) / $step) * $step}]
}

proc lcm {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    set t [expr {$x % $y}]
    set x $y
    set y $t
  }
  return [expr {$a / $x * $b}]
}

proc microns {values} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set result {}
  foreach value $values {
    lappend result [format %.3f [expr {double($value) / $dbu}]]
  }
  return $result
}
