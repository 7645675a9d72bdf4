# ============================================================================
# pin_slew_midpoint.tcl: release 1.1's slew repeaters, at the route's middle
# ============================================================================

# Not part of the build. This is the slew step of release 1.1, which ran
# from flow/vpi_top/pin_slew.tcl at commit ecb2c29 and inserted nothing on
# that release's layouts. Its path references hold only at that place.

# On the release 1.1 closure layouts of commit 1af7b7b sign-off read three
# pins over their slew limit at SS: u_partition3/test_mode (332 ps against
# the partition view's 228 ps), u_partition1/bist_seed[6] (369 against 312)
# and a repair buffer's input (326 against 320). The first one's mode
# repeater belongs 4 um below u_partition3, in the channel to u_partition2,
# which has no rows; it was legalised at the bend, 208 um of wire from the
# pin, and the repairs keep a kept repeater's net as it stands. The second
# runs 196 um from its driver beside u_partition0. Repeaters ahead of all 84
# partition inputs over 180 um from their drivers cost up to 30 ps of setup,
# so this step repeats only the nets that need it.
#
# The routed top is extracted as sign-off does, and each pin within
# PIN_SLEW_MARGIN_PS of its slew limit at SS gets a BUFx12f of its own at
# the middle of an L-shaped route from its driver, on the leg order whose
# middle lies nearest a row, moved onto that row. The new nets are routed and the
# check is run again, which reports what is left.

set here [file dirname [info script]]
set work [file join $::env(RESULTS_DIR) pin_slew]
file mkdir $work
set margin [expr {[info exists ::env(PIN_SLEW_MARGIN_PS)] ? $::env(PIN_SLEW_MARGIN_PS) : 20.0}]

# ----------------------------------------------------------------------------
# Pins near their limit, on sign-off's extraction
# ----------------------------------------------------------------------------

# The hook runs inside a procedure, so these take what they read as arguments.
proc pin_slew_list {here work stem margin} {
  write_verilog [file join $work $stem.v]
  write_def [file join $work $stem.def]
  set ::env(EXTRACT_DEF)    [file join $work $stem.def]
  set ::env(EXTRACT_SPEF)   [file join $work $stem.spef]
  set ::env(EXTRACT_CORNER) slow
  set ::env(EXTRACT_RULES)  $::env(RCX_RULES)
  exec openroad -no_init -no_splash -exit [file join $here .. common extract.tcl] \
    > [file join $work ${stem}_extract.log] 2>@1
  set out [file join $work $stem.txt]
  file delete $out
  set ::env(PIN_SLEW_LIBS)    $::env(SLOW_LIB_FILES)
  set ::env(PIN_SLEW_NETLIST) [file join $work $stem.v]
  set ::env(PIN_SLEW_SPEF)    [file join $work $stem.spef]
  set ::env(PIN_SLEW_SDC)     $::env(TOP_SDC_FILE)
  set ::env(PIN_SLEW_MARGIN)  $margin
  set ::env(PIN_SLEW_OUT)     $out
  if {[catch {exec sta -no_init -exit [file join $here pin_slew_check.tcl] \
                > [file join $work ${stem}_check.log] 2>@1}] || ![file exists $out]} {
    utl::error FLW 1120 "Pin slew: the check failed, see [file join $work ${stem}_check.log]."
  }
  set pins {}
  set in [open $out r]
  while {[gets $in line] >= 0} {
    lappend pins $line
  }
  close $in
  return $pins
}

# ----------------------------------------------------------------------------
# Where a repeater can stand
# ----------------------------------------------------------------------------

# The point on a row nearest (x, y), outside every block and hard
# blockage, and its distance, all in dbu.
proc pin_slew_snap {rows blocked x y} {
  set best {}
  set best_distance 1e18
  foreach box $rows {
    lassign $box x0 y0 x1 y1
    set sx [expr {min(max($x, $x0), $x1 - 1)}]
    set sy [expr {min(max($y, $y0), $y1 - 1)}]
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance >= $best_distance} {
      continue
    }
    set free 1
    foreach other $blocked {
      lassign $other bx0 by0 bx1 by1
      if {$sx >= $bx0 && $sx < $bx1 && $sy >= $by0 && $sy < $by1} {
        set free 0
        break
      }
    }
    if {$free} {
      set best [list $sx $sy]
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# The middle of an L-shaped route from (x0, y0) to (x1, y1), on the leg
# order whose middle lies nearest a row, snapped to that row.
proc pin_slew_point {rows blocked x0 y0 x1 y1} {
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  set half [expr {($dx + $dy) / 2.0}]
  set sx [expr {$x1 > $x0 ? 1 : -1}]
  set sy [expr {$y1 > $y0 ? 1 : -1}]
  if {$half <= $dx} {
    set x_first [list [expr {$x0 + $sx * $half}] $y0]
  } else {
    set x_first [list $x1 [expr {$y0 + $sy * ($half - $dx)}]]
  }
  if {$half <= $dy} {
    set y_first [list $x0 [expr {$y0 + $sy * $half}]]
  } else {
    set y_first [list [expr {$x0 + $sx * ($half - $dy)}] $y1]
  }
  set best {}
  set best_distance 1e18
  foreach middle [list $x_first $y_first] {
    lassign [pin_slew_snap $rows $blocked {*}[lmap value $middle {expr {round($value)}}]] point distance
    if {[llength $point] && $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------

set near [pin_slew_list $here $work before $margin]
utl::info FLW 1121 "Pin slew: [llength $near] pins within $margin ps of their limit at SS."

global_route -start_incremental
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}
set inserted 0
set touched {}
foreach line $near {
  lassign $line pin limit slew slack
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    utl::warn FLW 1122 "Pin slew: $pin ($slew ps, limit $limit) is no input of a net, and is left."
    continue
  }
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net isDoNotTouch]} {
    utl::warn FLW 1123 "Pin slew: the net of $pin ($slew ps, limit $limit) has no driver or is kept, and is left."
    continue
  }
  lassign [$driver getAvgXY] found x0 y0
  lassign [$iterm getAvgXY] found x1 y1
  set point [pin_slew_point $rows $blocked $x0 $y0 $x1 $y1]
  if {![llength $point]} {
    utl::warn FLW 1124 "Pin slew: no row on the route to $pin ($slew ps, limit $limit), which is left."
    continue
  }
  set location [lmap value $point {expr {double($value) / $dbu}}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins [string map {[ \\[ ] \\]} $pin]] \
    -location $location -buffer_name slew_repeater -net_name slew_repeater
  lappend touched [$net getName]
  incr inserted
  utl::info FLW 1125 [format "Pin slew: %s at %.1f ps (limit %.1f) gets a repeater at (%.2f, %.2f) um, driver at (%.2f, %.2f)." \
    $pin $slew $limit {*}$location [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
}

# Only the repeaters move, and the nets they cut are routed again.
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
if {$inserted > 0} {
  detailed_route -droute_end_iter 20 -verbose 1
}

# ----------------------------------------------------------------------------
# What is left
# ----------------------------------------------------------------------------

set left 0
foreach line [pin_slew_list $here $work after $margin] {
  lassign $line pin limit slew slack
  if {$slack < 0} {
    incr left
    utl::warn FLW 1126 "Pin slew: $pin stays at $slew ps against $limit ps."
  }
}
utl::info FLW 1127 "Pin slew: $inserted repeaters placed, $left pins left over their limit at SS."
