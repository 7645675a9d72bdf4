# ============================================================================
# taps.tcl: rows cut at the partitions, end caps and well taps
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

set plan [top_plan]
set block [ord::get_db_block]
set row_height [dict get $plan row_height]
set row_height_um [expr {double($row_height) / [dict get $plan dbu]}]

# ----------------------------------------------------------------------------
# Rows at the partitions
# ----------------------------------------------------------------------------

# Rows run right up to the sides of the partitions, where the port buffer
# bands lie, and keep one row clear above and below them.
cut_rows -halo_width_x 0 -halo_width_y $row_height_um

# ----------------------------------------------------------------------------
# South arm
# ----------------------------------------------------------------------------

# No bus turns into the channels beside the north partitions, and logic
# placed there would only be drawn away from the bend toward the partition
# pins, into the corridor's entry. Their rows are removed, and the bend's
# rows end at the bend's east edge.
set corridor [dict get $plan corridor]
set band_floor [expr {[dict get $plan south_arm_depth] - [dict get $plan south_band]}]
set west_arm_width [dict get $plan west_arm_width]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $west_arm_width || [$box yMin] < $corridor || [$box yMax] > $band_floor} {
    continue
  }
  if {[$box xMin] < $west_arm_width} {
    set site [$row getSite]
    lassign [$row getOrigin] x y
    odb::dbRow_create $block [$row getName]_bend $site $x $y [$row getOrient] \
      [$row getDirection] [expr {($west_arm_width - $x) / [$site getWidth]}] [$row getSpacing]
  }
  odb::dbRow_destroy $row
}

# The corridor's repeater rows are held by a soft blockage, so that
# placement keeps the bend's logic out of them and the repeaters that
# repair adds later for the arm buses still find room.
create_blockage -soft -region [microns [list \
  $west_arm_width 0 [dict get $plan die_width] [dict get $plan repeater_band]]]

# ----------------------------------------------------------------------------
# West arm channel
# ----------------------------------------------------------------------------

# u_partition3's buses come over u_partition2 on M7 and drop into the
# channel between the two. Logic placed there was drawn toward the pins and
# left the drops no room, so the channel keeps only the port buffer band at
# its fabric end, and the arm's receivers and repeaters stay at the bend.
set channel_floor [expr {[lindex [dict get $plan origins u_partition2] 1] + [dict get $plan east_height]}]
set channel_top [lindex [dict get $plan origins u_partition3] 1]
set band_start [dict get $plan east_width]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $channel_floor || [$box yMax] > $channel_top || [$box xMin] >= $band_start} {
    continue
  }
  if {[$box xMax] > $band_start} {
    set site [$row getSite]
    lassign [$row getOrigin] x y
    set first [expr {$x + (($band_start - $x + [$site getWidth] - 1) / [$site getWidth]) * [$site getWidth]}]
    odb::dbRow_create $block [$row getName]_band $site $first $y [$row getOrient] \
      [$row getDirection] [expr {([$box xMax] - $first) / [$site getWidth]}] [$row getSpacing]
  }
  odb::dbRow_destroy $row
}

# ----------------------------------------------------------------------------
# Row pieces without a strap
# ----------------------------------------------------------------------------

# A row piece gets its supply only from an M7 strap pair that crosses it, so
# a piece that no pair crosses is removed rather than left with floating
# rails.
set offset [dict get $plan pair_offset]
set pitch [dict get $plan strap_pitch]
set pair_width [dict get $plan pair_width]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set first [expr {$offset + (([$box xMin] - $offset + $pitch - 1) / $pitch) * $pitch}]
  if {$first + $pair_width > [$box xMax]} {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 955 "Removed $removed row pieces that no M7 strap pair crosses."

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# The west arm's band is made of row pieces 1.35 um long, so no piece is
# dropped for its length: each gets an end cap at both ends, which is a tap
# cell in this kit.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0 \
  -halo_width_y $row_height_um \
  -row_min_width 0.5
