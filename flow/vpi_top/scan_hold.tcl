# ============================================================================
# scan_hold.tcl: hold repair of the scan modes on the routed top
# ============================================================================

# The repairs of the flow time the functional mode only. In shift and
# capture the top's registers sit behind about 840 ps of clock at SS, and
# an input's delay counts from a reference register with no common path
# credited, so the derates leave hold misses at the register port and scan
# inputs and between phase groups in capture. Each path under 10 ps of
# hold slack gets a string of buffers ahead of the input pin along it that
# lies nearest its endpoint and still keeps 15 ps of setup slack in every
# mode at SS after the string. Where a func-critical path joins near the
# endpoint, as at the buffer macros' data inputs behind the crossbar, the
# string thus goes onto the leg that only the short path uses. Up to 64
# paths an endpoint are taken: a macro data input is reached from the 16
# entries of four drain receivers, and with eight in run r10 the ninth
# was left at -12.6 ps.

set work [file join $::env(RESULTS_DIR) scan_hold]
file mkdir $work [file join $work liberty]

# ----------------------------------------------------------------------------
# Netlist, parasitics and libraries
# ----------------------------------------------------------------------------

write_verilog [file join $work routed.v]

# Sign-off's extraction, from the routed DEF in openroad. The router's own
# file differs from it by up to 19 ps on the arm wires.
write_def [file join $work routed.def]
set ::env(EXTRACT_DEF)    [file join $work routed.def]
set ::env(EXTRACT_SPEF)   [file join $work routed.spef]
set ::env(EXTRACT_CORNER) slow
set ::env(EXTRACT_RULES)  $::env(RCX_RULES)
exec openroad -no_init -no_splash -exit [file join [file dirname [info script]] .. common extract.tcl] \
  > [file join $work extract.log] 2>@1

# The clock gates' arcs carry a condition on ENA and SE that stops the
# rising edge where those pins are held, so the shift phases would reach
# no register. A run-time copy of each sequential library drops it.
proc scan_hold_libraries {work files} {
  set libraries {}
  foreach file $files {
    if {[string match *_SEQ_* [file tail $file]]} {
      set copy [file join $work liberty [file tail $file]]
      set in [open $file r]
      set text [read $in]
      close $in
      regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text
      set out [open $copy w]
      puts -nonewline $out $text
      close $out
      set file $copy
    }
    lappend libraries $file
  }
  return $libraries
}

set libraries [dict create \
  slow [scan_hold_libraries $work $::env(SLOW_LIB_FILES)] \
  fast [scan_hold_libraries $work $::env(FAST_LIB_FILES)]]

# ----------------------------------------------------------------------------
# Slack of each mode
# ----------------------------------------------------------------------------

set runs {func slow shift slow shift fast capture slow capture fast}
set script [open [file join $work slack.sh] w]
foreach {mode corner} $runs {
  set sdc [file join [file dirname $::env(TOP_SDC_FILE)] vpi_top_$mode.sdc]
  set extra {}
  if {$corner eq "slow"} {
    append extra "SCAN_HOLD_PINS=[file join $work ${mode}_${corner}_pins.txt] "
  }
  if {$mode ne "func"} {
    append extra "SCAN_HOLD_PATHS=[file join $work ${mode}_${corner}_paths.txt] "
  }
  puts $script [format {%sSCAN_HOLD_LIBS="%s" SCAN_HOLD_NETLIST=%s SCAN_HOLD_SPEF=%s SCAN_HOLD_SDC=%s SCAN_HOLD_OUT=%s sta -no_init -exit %s > %s 2>&1 &} \
    $extra [dict get $libraries $corner] [file join $work routed.v] [file join $work routed.spef] $sdc \
    [file join $work ${mode}_$corner.txt] [file join [file dirname [info script]] scan_hold_slack.tcl] \
    [file join $work ${mode}_$corner.log]]
}
puts $script wait
close $script
file delete {*}[glob -nocomplain [file join $work *_*.txt]]
exec bash [file join $work slack.sh]

set setup [dict create]
set need [dict create]
foreach {mode corner} $runs {
  set file [file join $work ${mode}_$corner.txt]
  if {![file exists $file] || [file size $file] == 0} {
    utl::error FLW 1101 "No slack of $mode at $corner: see [file join $work ${mode}_$corner.log]."
  }
  set in [open $file r]
  while {[gets $in line] >= 0} {
    lassign $line pin setup_slack hold_slack
    if {$corner eq "slow" && (![dict exists $setup $pin] || $setup_slack < [dict get $setup $pin])} {
      dict set setup $pin $setup_slack
    }
    if {$mode ne "func" && $hold_slack < 10.0} {
      set key [list $pin $corner]
      set missing [expr {10.0 - $hold_slack}]
      if {![dict exists $need $key] || $missing > [dict get $need $key]} {
        dict set need $key $missing
      }
    }
  }
  close $in
}

# Worst setup slack at SS through each input pin, over the three modes
set pin_setup [dict create]
foreach mode {func shift capture} {
  set file [file join $work ${mode}_slow_pins.txt]
  if {![file exists $file] || [file size $file] == 0} {
    utl::error FLW 1104 "No pin slack of $mode at slow: see [file join $work ${mode}_slow.log]."
  }
  set in [open $file r]
  while {[gets $in line] >= 0} {
    lassign $line pin setup_slack
    if {![dict exists $pin_setup $pin] || $setup_slack < [dict get $pin_setup $pin]} {
      dict set pin_setup $pin $setup_slack
    }
  }
  close $in
}

# The paths under 10 ps of hold slack in the scan modes. An endpoint that
# has no path line keeps a path of its own pin alone.
set paths {}
set traced [dict create]
foreach {mode corner} $runs {
  if {$mode eq "func"} {
    continue
  }
  set file [file join $work ${mode}_${corner}_paths.txt]
  if {![file exists $file]} {
    utl::error FLW 1105 "No hold paths of $mode at $corner: see [file join $work ${mode}_$corner.log]."
  }
  set in [open $file r]
  while {[gets $in line] >= 0} {
    if {[llength $line] != 3} {
      utl::error FLW 1106 "A hold path of $mode at $corner cannot be read: $line"
    }
    lassign $line endpoint slack pins
    dict set traced [list $endpoint $corner] 1
    if {$slack < 10.0} {
      lappend paths [list $corner [expr {10.0 - $slack}] $pins]
    }
  }
  close $in
}
dict for {key missing} $need {
  lassign $key pin corner
  if {![dict exists $traced $key]} {
    lappend paths [list $corner $missing [list $pin]]
  }
}

# ----------------------------------------------------------------------------
# Buffer strings
# ----------------------------------------------------------------------------

# A BUFx2 on a short net takes about 22 ps at SS and 11 ps at FF, and at
# most 26 ps of setup at SS with the late derate. The string stands beside
# the pin it serves, so that the driver ahead keeps the wire. A string into
# a buffer macro's 5 fF data pin costs more, which the setup check after the
# final route mends.
global_route -start_incremental
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}

# The hook runs inside a procedure, so these take what they read as arguments.
proc scan_hold_setup {pin_setup setup pin} {
  if {[dict exists $pin_setup $pin]} {
    return [dict get $pin_setup $pin]
  }
  if {[dict exists $setup $pin]} {
    return [dict get $setup $pin]
  }
  # An input with no constrained path through it at SS
  return 1e9
}

# The net ahead of a pin, unless a keep holds it
proc scan_hold_net {block pin} {
  set object [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
  if {$object eq ""} {
    return NULL
  }
  set name [get_full_name [get_nets -of_objects $object]]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isDoNotTouch]} {
    return NULL
  }
  return $net
}

set choices [dict create]
set short 0
set upstream 0
foreach path $paths {
  lassign $path corner missing pins
  set count [expr {int(ceil($missing / ($corner eq "slow" ? 22.0 : 11.0)))}]
  set best ""
  set best_count 0
  foreach pin $pins {
    # Ports and pins whose net is kept take no buffer
    if {[string first / $pin] < 0} {
      continue
    }
    set allowed [expr {max(0, int(floor(([scan_hold_setup $pin_setup $setup $pin] - 15.0) / 26.0)))}]
    if {$allowed <= $best_count || [scan_hold_net $block $pin] eq "NULL"} {
      continue
    }
    set best $pin
    set best_count [expr {min($allowed, $count)}]
    if {$best_count == $count} {
      break
    }
  }
  if {$best_count < $count} {
    incr short
  }
  if {$best eq ""} {
    continue
  }
  if {$best ne [lindex $pins 0]} {
    incr upstream
  }
  if {![dict exists $choices $best] || $best_count > [dict get $choices $best]} {
    dict set choices $best $best_count
  }
}

set inserted 0
set touched {}
dict for {pin count} $choices {
  set net [scan_hold_net $block $pin]
  if {$net eq "NULL"} {
    continue
  }
  lappend touched [$net getName]
  set loads [get_pins [string map {[ \\[ ] \\]} $pin]]
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1108 "Scan-mode hold: no pin $pin in the database."
  }
  lassign [$iterm getAvgXY] found x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -location $location \
                  -buffer_name scan_hold -net_name scan_hold]
    set loads [get_pins [get_full_name $buffer]/A]
    incr inserted
  }
}
# Only the new buffers move, and the nets they cut are routed again.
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

utl::info FLW 1103 "Scan-mode hold: $inserted buffers ahead of [dict size $choices] pins for [llength $paths] paths, $upstream paths buffered ahead of their endpoint's leg, $short held short by setup."
