# ============================================================================
# scan_hold_setup.tcl: setup check of the hold strings on the routed top
# ============================================================================

# The hold step prices a BUFx2 at 26 ps of setup at SS, but an RVT BUFx2
# behind a slow edge takes about 40 ps there, and in runs r14 and r16 two
# strings into a buffer macro's data input took 82 ps where 52 were
# allowed, 3 ps past setup. After the final route each endpoint under 8 ps
# of setup slack in any mode at SS whose driver is a hold buffer gets that
# buffer's SLVT twin, if the endpoint keeps 10 ps of hold slack in every
# mode at FF. The twin has the same footprint and pins, so the routes stay.
# A BUFx4 in its place was 6 ps slower into the macro's 5 fF pin (run r17).
# The bound is 8 ps, and the flow's own repair buffers count too, because on
# the first release 1.1 layout sign-off read 4.4 ps less setup than this
# step at axi_bvalid's register, behind a hold buffer of the flow's repair.
set work [file join $::env(RESULTS_DIR) scan_hold_setup]
file mkdir $work

# ----------------------------------------------------------------------------
# Netlist, parasitics and slack
# ----------------------------------------------------------------------------

write_verilog [file join $work routed.v]
write_def [file join $work routed.def]
set ::env(EXTRACT_DEF)    [file join $work routed.def]
set ::env(EXTRACT_SPEF)   [file join $work routed.spef]
set ::env(EXTRACT_CORNER) slow
set ::env(EXTRACT_RULES)  $::env(RCX_RULES)
exec openroad -no_init -no_splash -exit [file join [file dirname [info script]] .. common extract.tcl] \
  > [file join $work extract.log] 2>@1

set runs {func slow shift slow capture slow func fast shift fast capture fast}
set script [open [file join $work slack.sh] w]
foreach {mode corner} $runs {
  puts $script [format {SCAN_HOLD_LIBS="%s" SCAN_HOLD_NETLIST=%s SCAN_HOLD_SPEF=%s SCAN_HOLD_SDC=%s SCAN_HOLD_OUT=%s sta -no_init -exit %s > %s 2>&1 &} \
    [dict get $libraries $corner] [file join $work routed.v] [file join $work routed.spef] \
    [file join [file dirname $::env(TOP_SDC_FILE)] vpi_top_$mode.sdc] [file join $work ${mode}_$corner.txt] \
    [file join [file dirname [info script]] scan_hold_slack.tcl] [file join $work ${mode}_$corner.log]]
}
puts $script wait
close $script
file delete {*}[glob -nocomplain [file join $work *_*.txt]]
exec bash [file join $work slack.sh]

set setup [dict create]
set hold [dict create]
foreach {mode corner} $runs {
  set file [file join $work ${mode}_$corner.txt]
  if {![file exists $file] || [file size $file] == 0} {
    utl::error FLW 1115 "No slack of $mode at $corner: see [file join $work ${mode}_$corner.log]."
  }
  set in [open $file r]
  while {[gets $in line] >= 0} {
    lassign $line pin setup_slack hold_slack
    set table [expr {$corner eq "slow" ? "setup" : "hold"}]
    set slack [expr {$corner eq "slow" ? $setup_slack : $hold_slack}]
    if {![dict exists [set $table] $pin] || $slack < [dict get [set $table] $pin]} {
      dict set $table $pin $slack
    }
  }
  close $in
}

# ----------------------------------------------------------------------------
# Threshold swap
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set resized 0
set left 0
dict for {pin slack} $setup {
  # The lockup latches borrow time and show 0 ps by design.
  if {$slack >= 8.0 || [string match scan_lockup_* $pin]} {
    continue
  }
  set iterm [$block findITerm $pin]
  set driver [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "NULL" : [[$iterm getNet] getFirstOutput]}]
  set twin ""
  if {$driver ne "NULL" && [regexp {^(scan_)?hold\d} [[$driver getInst] getName]]} {
    set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_(R|L)$} [[[$driver getInst] getMaster] getName] _ASAP7_75t_SL]]
  }
  if {$twin in {"" NULL} || ![dict exists $hold $pin] || [dict get $hold $pin] < 10.0} {
    incr left
    utl::warn FLW 1116 [format "Setup at %s stays at %.1f ps: no hold buffer to change." $pin $slack]
    continue
  }
  [$driver getInst] swapMaster $twin
  incr resized
}
utl::info FLW 1117 "Hold strings: $resized last buffers set to SLVT for setup, $left endpoints under 8 ps left."
