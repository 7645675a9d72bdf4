# ============================================================================
# pins.tcl: partition pins in the documented order and edges
# ============================================================================

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

# Bus bits follow their index, and every name must match a port.
proc ordered_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      utl::error FLW 910 "No port matches $pattern."
    }
    set group {}
    foreach port $ports {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# From the end nearer the bend.
set fabric_ports [ordered_ports {
  fabric_in0_valid fabric_in0_ready fabric_in0_data[*]
  fabric_out_valid fabric_out_ready fabric_out_data[*]
  fabric_in1_valid fabric_in1_ready fabric_in1_data[*]
}]

# Feed and drain take the two ends of the group, with the clocks and the
# narrow control ports between them.
set top_ports [ordered_ports {
  feed_valid feed_tag[*] feed_data[*] feed_credit[*]
  desc_valid desc_ready desc_data[*]
  clk rst_core_n test_mode scan_enable scan_in[*] scan_out[*]
  status_port_done[*] status_fill_done[*] status_out_done
  bist_start bist_seed[*] bist_done bist_fail[*]
  drain_valid drain_last drain_credit drain_data[*]
}]

# ----------------------------------------------------------------------------
# Placement along an edge
# ----------------------------------------------------------------------------

# Spreads the ports evenly over the tracks between two fractions of the edge,
# from its west or south end. Pins on north and south edges use the vertical
# layer, those on east and west edges the horizontal one.
proc place_edge {ports edge span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set corner_keepout 2.0

  if {$edge eq "north" || $edge eq "south"} {
    set layer_name M5
    set low [$die xMin]
    set high [$die xMax]
  } else {
    set layer_name M4
    set low [$die yMin]
    set high [$die yMax]
  }
  set length [expr {$high - $low}]
  lassign $span start_fraction end_fraction
  set from [expr {$low + max($start_fraction * $length, $corner_keepout * $dbu)}]
  set to [expr {$low + min($end_fraction * $length, $length - $corner_keepout * $dbu)}]

  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge eq "north" || $edge eq "south"} {
    set all_tracks [$grid getGridX]
  } else {
    set all_tracks [$grid getGridY]
  }
  set tracks {}
  foreach track $all_tracks {
    if {$track >= $from && $track <= $to} {
      lappend tracks $track
    }
  }

  set count [llength $ports]
  set step [expr {[llength $tracks] / $count}]
  if {$step < 1} {
    utl::error FLW 911 "$count pins do not fit on the $edge edge between [expr {$from / $dbu}] and [expr {$to / $dbu}] um."
  }
  set first [expr {([llength $tracks] - ($count - 1) * $step - 1) / 2}]

  set index 0
  foreach port $ports {
    set track [expr {double([lindex $tracks [expr {$first + $index * $step}]]) / $dbu}]
    switch $edge {
      north {set location [list $track [expr {double([$die yMax]) / $dbu}]]}
      south {set location [list $track [expr {double([$die yMin]) / $dbu}]]}
      east {set location [list [expr {double([$die xMax]) / $dbu}] $track]}
      west {set location [list [expr {double([$die xMin]) / $dbu}] $track]}
    }
    place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
    incr index
  }
  utl::info FLW 912 "Placed $count pins on the $edge edge ($layer_name, every $step tracks)."
}

# In both variants the bend lies at the low end of the fabric edge.
place_edge $fabric_ports $::env(FABRIC_EDGE) {0.0 1.0}
place_edge $top_ports $::env(TOP_PIN_EDGE) $::env(TOP_PIN_SPAN)

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set unplaced {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ne "NONE" && [$pin getPlacementStatus] ne "UNPLACED"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 913 "[llength $unplaced] ports have no pin, first [lindex $unplaced 0]."
}
