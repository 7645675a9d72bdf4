# ============================================================================
# pin_slew.tcl: repeaters on the routed top's nets near their slew limit
# ============================================================================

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
# PIN_SLEW_MARGIN_PS of its slew limit at SS gets a BUFx12f of its own in
# the free row space nearest its driver, so that the long wire is driven by
# the repeater. A repeater at the route's middle lands over a partition or in
# the full 1.35 um strip beside the west arm, and on the layouts of commit
# c40a9de the placer then moved such repeaters up to 119 um, next to the
# driver but without room, and two pins stayed over their limit. The new nets are
# routed and the check is run again, which reports what is left.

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

# Free row space, as gaps between the placed cells and blocks of each row,
# keyed by the row's bottom edge, all in dbu.
proc pin_slew_gaps {block} {
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      dict lappend taken [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
    }
  }
  set gaps {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set busy {}
    dict for {span pieces} $taken {
      lassign $span top_low top_high
      if {$top_low < $y1 && $top_high > $y0} {
        lappend busy {*}$pieces
      }
    }
    set x [$box xMin]
    set free {}
    foreach piece [lsort -integer -index 0 $busy] {
      lassign $piece left right
      if {$left > $x} {
        lappend free [list $x $left]
      }
      set x [expr {max($x, $right)}]
    }
    if {$x < [$box xMax]} {
      lappend free [list $x [$box xMax]]
    }
    if {[dict exists $gaps $y0]} {
      lassign [dict get $gaps $y0] site earlier orient
      set free [concat $earlier $free]
    }
    dict set gaps $y0 [list [$row getSite] $free [$row getOrient]]
  }
  return $gaps
}

# The site nearest (x, y) where a cell of the given width fits, and the
# distance, in dbu.
proc pin_slew_room {gaps width x y} {
  set best {}
  set best_distance 1e18
  dict for {row_y entry} $gaps {
    set dy [expr {abs($row_y - $y)}]
    if {$dy >= $best_distance} {
      continue
    }
    lassign $entry site free
    set pitch [$site getWidth]
    foreach gap $free {
      lassign $gap left right
      set left [expr {$left + $pitch}]
      set right [expr {$right - $pitch - $width}]
      if {$right < $left} {
        continue
      }
      set sx [expr {min(max($x, $left), $right)}]
      set sx [expr {$left + (($sx - $left) / $pitch) * $pitch}]
      set distance [expr {abs($sx - $x) + $dy}]
      if {$distance < $best_distance} {
        set best [list $sx $row_y]
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}

# Marks a placed repeater's span as taken.
proc pin_slew_take {gaps point width} {
  lassign $point x y
  lassign [dict get $gaps $y] site free orient
  set kept {}
  foreach gap $free {
    lassign $gap left right
    if {$x >= $left && $x + $width <= $right} {
      lappend kept [list $left $x] [list [expr {$x + $width}] $right]
    } else {
      lappend kept $gap
    }
  }
  dict set gaps $y [list $site $kept $orient]
  return $gaps
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set repeater_width [$repeater_master getWidth]

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------

set near [pin_slew_list $here $work before $margin]
utl::info FLW 1121 "Pin slew: [llength $near] pins within $margin ps of their limit at SS."

set gaps [pin_slew_gaps $block]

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
  lassign [pin_slew_room $gaps $repeater_width $x0 $y0] point distance
  if {![llength $point] || $distance > 60 * $dbu} {
    utl::warn FLW 1124 "Pin slew: no room within 60 um of the driver of $pin ($slew ps, limit $limit), which is left."
    continue
  }
  set gaps [pin_slew_take $gaps $point $repeater_width]
  set location [lmap value $point {expr {double($value) / $dbu}}]
  set repeater [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins [string map {[ \\[ ] \\]} $pin]] \
                  -location $location -buffer_name slew_repeater -net_name slew_repeater]
  set inst [$block findInst [get_full_name $repeater]]
  $inst setLocation {*}$point
  $inst setOrient [lindex [dict get $gaps [lindex $point 1]] 2]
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
