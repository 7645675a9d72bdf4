# ============================================================================
# pins.tcl: fabric pins over their partition pins, the rest at the bend
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

set plan [top_plan]
set block [ord::get_db_block]
set dbu [dict get $plan dbu]
set west_arm_width [dict get $plan west_arm_width]
set south_arm_depth [dict get $plan south_arm_depth]

# ----------------------------------------------------------------------------
# Fabric pins
# ----------------------------------------------------------------------------

# Each top fabric pin sits on the inner edge of the L straight across the
# port buffer band from the partition pin that it feeds, so the top follows
# the partitions' documented pin order. The expected top name of each
# partition pin is checked against the netlist.
proc top_fabric_name {partition_pin index} {
  if {[regexp {^fabric_in([01])_(.*)$} $partition_pin -> port rest]} {
    return fabric_in[expr {2 * $index + $port}]_$rest
  }
  if {[regexp {^fabric_out_(.*)$} $partition_pin -> rest]} {
    return fabric_out${index}_$rest
  }
  return ""
}

# Pins stand inside the outline with one end on its edge. The inner edges
# are not edges of the bounding box, so a pin is never pushed to the die
# boundary, which would move it to the outer edge across the arm. A pin is
# 0.024 um wide and 0.084 um long, the least that meets the 0.002 um2
# minimum area of M4 and M5.
proc put_pin {port edge x y} {
  set length 0.084
  set width 0.024
  switch $edge {
    north {set layer M5; set size [list $width $length]; set y [expr {$y - $length / 2}]}
    south {set layer M5; set size [list $width $length]; set y [expr {$y + $length / 2}]}
    east  {set layer M4; set size [list $length $width]; set x [expr {$x - $length / 2}]}
    west  {set layer M4; set size [list $length $width]; set x [expr {$x + $length / 2}]}
  }
  place_pin -pin_name $port -layer $layer -pin_size $size -location [list $x $y]
}

set fabric_count 0
dict for {name origin} [dict get $plan origins] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 944 "No instance $name."
  }
  set index [string index $name end]
  lassign $origin origin_x origin_y
  set variant [string map {vpi_partition_ ""} [[$inst getMaster] getName]]

  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set top_name [top_fabric_name [$mterm getName] $index]
    if {$top_name eq ""} {
      continue
    }
    set net [$iterm getNet]
    set bterm [$block findBTerm $top_name]
    if {$net eq "NULL" || $bterm eq "NULL" || [$bterm getNet] ne $net} {
      utl::error FLW 945 "$name/[$mterm getName] does not reach port $top_name."
    }

    set box [$mterm getBBox]
    if {$variant eq "north"} {
      set x [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]
      put_pin $top_name north {*}[microns [list $x $south_arm_depth]]
    } else {
      set y [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]
      put_pin $top_name east {*}[microns [list $west_arm_width $y]]
    }
    set pin [$bterm getBBox]
    if {($variant eq "north" && [$pin yMax] != $south_arm_depth)
        || ($variant eq "east" && [$pin xMax] != $west_arm_width)} {
      utl::error FLW 951 "Pin $top_name is off the inner edge of its arm."
    }
    incr fabric_count
  }
}
utl::info FLW 946 "Placed $fabric_count fabric pins on the inner edges."

# ----------------------------------------------------------------------------
# Pins at the bend
# ----------------------------------------------------------------------------

# Ports in the order of the patterns, bus bits by index.
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports -quiet $pattern] {
      lappend group [get_full_name $port]
    }
    if {[llength $group] == 0} {
      utl::error FLW 947 "No port matches $pattern."
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Spreads the ports evenly over the free tracks of one outer edge between
# two distances from the outer corner, in microns.
proc place_on_outer_edge {ports edge from to} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set layer_name [expr {$edge eq "south" ? "M5" : "M4"}]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$edge eq "south"} {
    set all_tracks [$grid getGridX]
  } else {
    set all_tracks [$grid getGridY]
  }
  set tracks {}
  foreach track $all_tracks {
    if {$track >= $from * $dbu && $track <= $to * $dbu} {
      lappend tracks $track
    }
  }

  set count [llength $ports]
  set step [expr {[llength $tracks] / $count}]
  if {$step < 2} {
    utl::error FLW 948 "$count pins do not fit on the $edge edge between $from and $to um."
  }
  set first [expr {([llength $tracks] - ($count - 1) * $step - 1) / 2}]
  set index 0
  foreach port $ports {
    set track [expr {double([lindex $tracks [expr {$first + $index * $step}]]) / $dbu}]
    if {$edge eq "south"} {
      put_pin $port south $track 0
    } else {
      put_pin $port west 0 $track
    }
    incr index
  }
  utl::info FLW 949 "Placed $count pins on the $edge edge of the bend ($layer_name, every $step tracks)."
}

# The response buffer stands at the outer corner against the west edge. The
# AXI4 pins run east from it along the south edge, so that read and write
# data land next to the buffer. The other outer pins take the west edge
# above the buffer.
set regfile [[ord::get_db] findMaster fakeregfile_128x64]
set regfile_height [expr {double([$regfile getHeight]) / $dbu}]
set regfile_width [expr {double([$regfile getWidth]) / $dbu}]
set buffer_top [expr {2 * $regfile_height + $::env(RESPONSE_GAP_UM) + $::env(REGFILE_HALO_Y_UM)}]
set corner_keepout 2.0

set axi_ports [ports_in_order {
  axi_rvalid axi_rready axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast
  axi_wvalid axi_wready axi_wdata[*] axi_wstrb[*] axi_wlast
  axi_arvalid axi_arready axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*]
  axi_awvalid axi_awready axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*]
  axi_bvalid axi_bready axi_bid[*] axi_bresp[*]
}]
place_on_outer_edge $axi_ports south \
  [expr {$regfile_width + $::env(REGFILE_HALO_X_UM) + $corner_keepout}] \
  [expr {double($west_arm_width) / $dbu - $corner_keepout}]

set west_ports [ports_in_order {
  reg_req reg_ack reg_write reg_addr[*] reg_wdata[*] reg_rdata[*]
  clk_reg rst_reg_n clk_core rst_core_n clk_test test_mode scan_enable
  scan_in[*] scan_out[*]
}]
place_on_outer_edge $west_ports west \
  [expr {$buffer_top + $corner_keepout}] \
  [expr {double($south_arm_depth) / $dbu - $corner_keepout}]

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 950 "[llength $unplaced] ports have no pin, first [lindex $unplaced 0]."
}
