# ============================================================================
# macros.tcl: scratchpad banks facing the bank strip
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Banks by master name
# ----------------------------------------------------------------------------

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $banks] != 2} {
  utl::error FLW 920 "Expected two fakeram_256x128 banks, found [llength $banks]."
}

# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------

# Bank 0 is mirrored (MY) so that its pins, on the west edge of the macro,
# face east. Both pin edges then face the strip between the banks, which
# holds the bank mux and the read-data register. The pair sits flush with
# two core edges, since row pieces under 14 um beside a macro get no taps.
set master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]
set halo_x $::env(MACRO_ROWS_HALO_X)
set gap [expr {2 * $halo_x + $::env(BANK_STRIP_UM)}]
set pair_width [expr {2 * $bank_width + $gap}]

set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

switch $::env(BANK_CORNER) {
  south_east {
    set left [expr {$core_right - $pair_width}]
    set bottom $core_bottom
  }
  north_west {
    set left $core_left
    set bottom [expr {$core_top - $bank_height}]
  }
  default {
    utl::error FLW 921 "Unknown BANK_CORNER $::env(BANK_CORNER)."
  }
}

place_macro -macro_name [[lindex $banks 0] getName] -location [list $left $bottom] -orientation MY
place_macro -macro_name [[lindex $banks 1] getName] \
  -location [list [expr {$left + $bank_width + $gap}] $bottom] -orientation R0

# place_macro moves a bank up onto the M4 tracks of its pins, which can
# push a bank at the top edge out of the core by a fraction of a track.
set pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
foreach bank $banks {
  if {[[$bank getBBox] yMax] > [$core yMax]} {
    lassign [$bank getLocation] x y
    $bank setPlacementStatus PLACED
    place_macro -macro_name [$bank getName] -orientation [$bank getOrient] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - $pitch}]]
  }
}

foreach bank $banks {
  $bank setPlacementStatus FIRM
  lassign [$bank getLocation] x y
  utl::info FLW 922 [format "%s at %.3f %.3f %s" [$bank getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$bank getOrient]]
}
