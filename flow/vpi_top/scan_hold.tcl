# ============================================================================
# scan_hold.tcl: hold repair of the scan modes on the routed top
# ============================================================================

# The repairs of the flow time the functional mode only. In shift and
# capture the top's registers sit behind about 840 ps of clock at SS, and
# an input's delay counts from a reference register with no common path
# credited, so the derates leave hold misses at the register port and scan
# inputs and between phase groups in capture. Each endpoint under 10 ps of
# hold slack gets a string of buffers ahead of its pin, as long as the
# setup slack of every mode at SS keeps 15 ps after it.

set work [file join $::env(RESULTS_DIR) scan_hold]
file mkdir $work [file join $work liberty]

# ----------------------------------------------------------------------------
# Netlist, parasitics and libraries
# ----------------------------------------------------------------------------

write_verilog [file join $work routed.v]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $work routed.spef]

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
  puts $script [format {SCAN_HOLD_LIBS="%s" SCAN_HOLD_NETLIST=%s SCAN_HOLD_SPEF=%s SCAN_HOLD_SDC=%s SCAN_HOLD_OUT=%s sta -no_init -exit %s > %s 2>&1 &} \
    [dict get $libraries $corner] [file join $work routed.v] [file join $work routed.spef] $sdc \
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

# ----------------------------------------------------------------------------
# Buffer strings
# ----------------------------------------------------------------------------

# A BUFx2 on a short net takes about 22 ps at SS and 11 ps at FF, and at
# most 26 ps of setup at SS with the late derate.
global_route -start_incremental
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}

set groups [dict create]
dict for {key missing} $need {
  lassign $key pin corner
  if {[string first / $pin] < 0} {
    continue
  }
  set object [get_pins [string map {[ \\[ ] \\]} $pin]]
  set name [get_full_name [get_nets -of_objects $object]]
  set count [expr {int(ceil($missing / ($corner eq "slow" ? 22.0 : 11.0)))}]
  dict set groups $name pins $pin 1
  if {![dict exists $groups $name count] || $count > [dict get $groups $name count]} {
    dict set groups $name count $count
  }
}

set inserted 0
set short 0
set kept 0
dict for {name group} $groups {
  set pins [dict keys [dict get $group pins]]
  set slack 1e9
  foreach pin $pins {
    if {[dict exists $setup $pin]} {
      set slack [expr {min($slack, [dict get $setup $pin])}]
    }
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL" || [$net isDoNotTouch]} {
    incr kept
    continue
  }
  set count [dict get $group count]
  set allowed [expr {max(0, int(floor(($slack - 15.0) / 26.0)))}]
  if {$allowed < $count} {
    incr short
    set count $allowed
  }
  set loads [get_pins [lmap pin $pins {string map {[ \\[ ] \\]} $pin}]]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads \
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
foreach name [dict keys $groups] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

utl::info FLW 1103 "Scan-mode hold: $inserted buffers on [dict size $groups] nets, $short of them held short by setup, $kept kept as placed."
