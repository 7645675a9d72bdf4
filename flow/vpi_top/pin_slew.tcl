# ============================================================================
# pin_slew.tcl: repeaters before far partition input pins
# ============================================================================

# A partition input whose driver stands at the bend reaches it across
# another partition, where there are no rows, and the router's repair does
# not hold it to the slew limit of the partition's view. On the first
# release 1.1 layout u_partition3/test_mode saw 332 ps at SS against 228 ps
# and u_partition1/bist_seed[6] 369 ps against 312 ps. Every partition
# input more than 180 um from its driver (84 pins there) gets a repeater in the rows just
# outside the partition's pin edge, where the channel or corridor has them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set far_um 180.0

global_route -start_incremental
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}

set touched {}
set added 0
foreach inst [$block getInsts] {
  if {![string match vpi_partition_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {double(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / $dbu}]
    if {$distance <= $far_um} {
      continue
    }
    set location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu - 3.0}]]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $pin] \
                  -location $location -buffer_name pin_repeater -net_name pin_repeater]
    lappend touched [$net getName]
    incr added
    utl::info FLW 1120 [format "%s %.0f um from its driver: repeater %s." $pin $distance [get_full_name $buffer]]
  }
}

# Only the new repeaters move, and the nets they cut are routed again.
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
utl::info FLW 1121 "Repeaters before $added far partition inputs."
