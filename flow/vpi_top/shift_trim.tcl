# ============================================================================
# shift_trim.tcl: partition shift trims set again on the routed top
# ============================================================================

# The shift trims are sized after the tree from placement estimates, which
# put u_partition3's clk_core 32 ps late at SS against its routed wires and
# its clk_shift 13 ps early, so that partition was clocked about 45 ps after
# the top's registers in capture and shift. Here each partition's capture
# arrival (its clk_shift pin plus its view's insertion delay, derated late)
# is measured against the mean of the top's registers on the extracted
# routes, at SS and FF, and trim buffers come off or go on at the pin.
set work [file join $::env(RESULTS_DIR) shift_trim]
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

# The phase gates' arcs carry a condition on ENA and SE that stops the
# rising edge where those pins are held. A run-time copy of each sequential
# library drops it, as for the scan-mode hold step.
proc shift_trim_libraries {work files} {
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

# ----------------------------------------------------------------------------
# Capture arrivals
# ----------------------------------------------------------------------------

set sdc [file join [file dirname $::env(TOP_SDC_FILE)] vpi_top_capture.sdc]
set script [open [file join $work arrival.sh] w]
foreach {corner variable} {slow SLOW_LIB_FILES fast FAST_LIB_FILES} {
  puts $script [format {SHIFT_TRIM_LIBS="%s" SHIFT_TRIM_NETLIST=%s SHIFT_TRIM_SPEF=%s SHIFT_TRIM_SDC=%s SHIFT_TRIM_OUT=%s sta -no_init -exit %s > %s 2>&1 &} \
    [shift_trim_libraries $work $::env($variable)] [file join $work routed.v] [file join $work routed.spef] $sdc \
    [file join $work $corner.txt] [file join [file dirname [info script]] shift_trim_arrival.tcl] \
    [file join $work $corner.log]]
}
puts $script wait
close $script
file delete {*}[glob -nocomplain [file join $work *.txt]]
exec bash [file join $work arrival.sh]

# Late by this much at each corner, for each partition
set late [dict create]
set gain [dict create]
foreach corner {slow fast} {
  set file [file join $work $corner.txt]
  if {![file exists $file] || [file size $file] == 0} {
    utl::error FLW 1111 "No capture arrivals at $corner: see [file join $work $corner.log]."
  }
  set in [open $file r]
  set lines [split [string trim [read $in]] "\n"]
  close $in
  if {[llength $lines] != 5 || [lindex $lines 0 0] ne "top"} {
    utl::error FLW 1112 "Capture arrivals at $corner cannot be read: see $file."
  }
  set top_mean [lindex $lines 0 2]
  foreach line [lrange $lines 1 end] {
    if {[llength $line] < 4} {
      utl::error FLW 1112 "Capture arrivals at $corner cannot be read: see $file."
    }
    set name [lindex $line 0]
    lassign [lrange $line 1 3] arrival slew insertion
    dict set late $name $corner [expr {$arrival + 1.05 * $insertion - $top_mean}]
    # What the pin gains by losing the k nearest trims, k = 1, 2, ...
    dict set gain $name $corner [lmap upstream [lrange $line 4 end] {expr {$arrival - $upstream}}]
  }
}

# ----------------------------------------------------------------------------
# Trims
# ----------------------------------------------------------------------------

# Delay of one added SLVT BUFx4 in a trim, SS and FF
set step_delay [dict create SL {slow 20.0 fast 13.0}]

# A partition within 10 ps at both corners is left as it is. A later one
# loses trim buffers from its pin upwards while that brings it closer at
# both corners, each taking off what the extracted arrivals give between
# the pin and that trim's input (in run r9 a fixed 32 or 20 ps a trim left
# u_partition3 about 68 ps earlier than foreseen); an earlier one gains
# SLVT buffers, never more than 3 ps past the mean at FF, where hold is
# decided.
global_route -start_incremental
set block [ord::get_db_block]
set touched {}
set removed 0
set added 0
foreach partition {0 1 2 3} {
  set name u_partition$partition
  set slow [dict get $late $name slow]
  set fast [dict get $late $name fast]
  set iterm [[$block findInst $name] findITerm clk_shift]

  set slow_gains [dict get $gain $name slow]
  set fast_gains [dict get $gain $name fast]
  set taken 0
  while {$slow > 10.0 && $fast > 10.0 && $taken < [llength $slow_gains]} {
    set net [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    if {![string match shift_trim_* [$driver getName]]} {
      break
    }
    set slow_after [expr {[dict get $late $name slow] - [lindex $slow_gains $taken]}]
    set fast_after [expr {[dict get $late $name fast] - [lindex $fast_gains $taken]}]
    if {max(abs($slow_after), abs($fast_after)) >= max(abs($slow), abs($fast))} {
      break
    }
    incr taken
    # The scan-mode clock nets and trims are kept from repair, so the keep
    # is lifted for the edit and put back on the net that stays.
    set input_net [[$driver findITerm A] getNet]
    $net setDoNotTouch false
    $input_net setDoNotTouch false
    $driver setDoNotTouch false
    $iterm disconnect
    [$driver findITerm A] disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $iterm connect $input_net
    $input_net setDoNotTouch true
    lappend touched [$input_net getName]
    set slow $slow_after
    set fast $fast_after
    incr removed
  }

  while {$slow < -10.0 && $fast < -10.0 && $fast + [dict get $step_delay SL fast] <= 3.0} {
    set pin_net [$iterm getNet]
    $pin_net setDoNotTouch false
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [get_pins $name/clk_shift] \
                  -buffer_name shift_trim_$partition -net_name shift_trim_$partition]
    set_dont_touch $buffer
    $pin_net setDoNotTouch true
    [$iterm getNet] setDoNotTouch true
    lappend touched [[$iterm getNet] getName] [$pin_net getName]
    set slow [expr {$slow + [dict get $step_delay SL slow]}]
    set fast [expr {$fast + [dict get $step_delay SL fast]}]
    incr added
  }

  utl::info FLW 1113 [format "%s capture %.1f ps late at SS and %.1f at FF against the top's registers, %.1f and %.1f after the trims." \
    $name [dict get $late $name slow] [dict get $late $name fast] $slow $fast]
}

# Only new buffers move, and the nets whose pins changed are routed again
if {$added > 0} {
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match shift_trim_* [$inst getName]]} {
      lappend placed $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
}
# A net that a later removal took away is no longer found by name
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The scan-mode hold step extracts the routes next, so the changed nets are
# routed in detail here.
if {$removed + $added > 0} {
  detailed_route -droute_end_iter 20 -verbose 1
}

utl::info FLW 1114 "Shift trims: $removed buffers taken off and $added put on."
