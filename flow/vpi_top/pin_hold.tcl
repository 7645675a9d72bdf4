# ============================================================================
# pin_hold.tcl: slower band buffers at partition inputs short of hold
# ============================================================================

# A fabric input runs from its top pin through one kept BUFx2 band buffer to
# the partition's pin, and its hold check counts from the reference register
# of the fabric ports. The flow's hold repair leaves the band alone, so on
# the layouts of commit c40a9de three such pins of u_partition2 missed hold
# at FF by up to 1.3 ps on sign-off's extraction, which this step read
# 0.6 ps better. Flat timing reads such a path at the partition's register
# up to 9.5 ps worse than the view at its pin (fabric_out0_data[136]: 8.4 ps
# at the pin, -1.1 ps flat). Each partition input within PIN_HOLD_MARGIN_PS
# of hold at FF in any mode, driven by a band buffer of its own, gets the
# hold cell of the same footprint in place of that buffer (10 ps more at FF,
# 22 ps more at SS with the pin's load), where the pin keeps 60 ps of setup
# slack at SS in every mode. These pins have 160 ps or more. Both nets of
# the cell are routed again and the check is run again, which reports what
# is left.

set pin_hold_here [file dirname [info script]]
set pin_hold_work [file join $::env(RESULTS_DIR) pin_hold]
file mkdir $pin_hold_work [file join $pin_hold_work liberty]
set pin_hold_margin [expr {[info exists ::env(PIN_HOLD_MARGIN_PS)] ? $::env(PIN_HOLD_MARGIN_PS) : 12.0}]
set pin_hold_band   BUFx2_ASAP7_75t_R
set pin_hold_cell   HB2xp67_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Slack on sign-off's extraction
# ----------------------------------------------------------------------------

# Runs the endpoint slack script of the scan-mode repair for each mode at
# both corners, and returns the hold slack of each partition input at FF
# and the setup slack through it at SS, the worst over the modes.
proc pin_hold_slack {here work stem} {
  write_verilog [file join $work $stem.v]
  write_def [file join $work $stem.def]
  set ::env(EXTRACT_DEF)    [file join $work $stem.def]
  set ::env(EXTRACT_SPEF)   [file join $work $stem.spef]
  set ::env(EXTRACT_CORNER) slow
  set ::env(EXTRACT_RULES)  $::env(RCX_RULES)
  exec openroad -no_init -no_splash -exit [file join $here .. common extract.tcl] \
    > [file join $work ${stem}_extract.log] 2>@1

  set libraries [dict create \
    slow [scan_hold_libraries $work $::env(SLOW_LIB_FILES)] \
    fast [scan_hold_libraries $work $::env(FAST_LIB_FILES)]]
  set script [open [file join $work $stem.sh] w]
  foreach mode {func shift capture} {
    foreach corner {slow fast} {
      set sdc [file join [file dirname $::env(TOP_SDC_FILE)] vpi_top_$mode.sdc]
      set extra {}
      if {$corner eq "slow"} {
        append extra "SCAN_HOLD_PINS=[file join $work ${stem}_${mode}_pins.txt] "
      }
      puts $script [format {%sSCAN_HOLD_LIBS="%s" SCAN_HOLD_NETLIST=%s SCAN_HOLD_SPEF=%s SCAN_HOLD_SDC=%s SCAN_HOLD_OUT=%s sta -no_init -exit %s > %s 2>&1 &} \
        $extra [dict get $libraries $corner] [file join $work $stem.v] [file join $work $stem.spef] $sdc \
        [file join $work ${stem}_${mode}_$corner.txt] [file join $here scan_hold_slack.tcl] \
        [file join $work ${stem}_${mode}_$corner.log]]
    }
  }
  puts $script wait
  close $script
  file delete {*}[glob -nocomplain [file join $work ${stem}_*.txt]]
  exec bash [file join $work $stem.sh]

  set hold [dict create]
  set setup [dict create]
  foreach mode {func shift capture} {
    foreach {file column table} [list ${stem}_${mode}_fast.txt 2 hold ${stem}_${mode}_pins.txt 1 setup] {
      set path [file join $work $file]
      if {![file exists $path] || [file size $path] == 0} {
        utl::error FLW 1130 "Pin hold: no slack in $path, see the logs beside it."
      }
      set in [open $path r]
      while {[gets $in line] >= 0} {
        set pin [lindex $line 0]
        if {![regexp {^u_partition[0-9]/} $pin]} {
          continue
        }
        set slack [lindex $line $column]
        if {![dict exists [set $table] $pin] || $slack < [dict get [set $table] $pin]} {
          dict set $table $pin $slack
        }
      }
      close $in
    }
  }
  return [list $hold $setup]
}

# ----------------------------------------------------------------------------
# Band buffers
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set hold_master [[ord::get_db] findMaster $pin_hold_cell]
lassign [pin_hold_slack $pin_hold_here $pin_hold_work before] hold setup

set swapped 0
set touched {}
dict for {pin slack} $hold {
  if {$slack >= $pin_hold_margin} {
    continue
  }
  set iterm [$block findITerm $pin]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  set buffer [$driver getInst]
  set setup_slack [expr {[dict exists $setup $pin] ? [dict get $setup $pin] : "none"}]
  if {[[$buffer getMaster] getName] ne $pin_hold_band || [llength [$net getITerms]] != 2} {
    utl::warn FLW 1131 "Pin hold: $pin ($slack ps) is driven by [$buffer getName], no band buffer of its own, and is left."
    continue
  }
  if {$setup_slack eq "none" || $setup_slack < 60.0} {
    utl::warn FLW 1132 "Pin hold: $pin ($slack ps) has $setup_slack ps of setup slack at SS, and is left."
    continue
  }
  $buffer setDoNotTouch false
  $buffer swapMaster $hold_master
  $buffer setDoNotTouch true
  foreach buffer_iterm [$buffer getITerms] {
    set buffer_net [$buffer_iterm getNet]
    if {$buffer_net ne "NULL" && [$buffer_net getSigType] eq "SIGNAL"} {
      lappend touched [$buffer_net getName]
    }
  }
  incr swapped
  utl::info FLW 1133 [format "Pin hold: %s at %.1f ps of hold (setup %.1f ps) gets %s in place of %s." \
    $pin $slack $setup_slack $pin_hold_cell [$buffer getName]]
}

# The band buffers are kept from the flow's repairs, and are let go here
# for the swap alone. The cells keep their places, and their nets are
# routed again.
if {$swapped > 0} {
  global_route -start_incremental
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 20 -verbose 1
}

# ----------------------------------------------------------------------------
# What is left
# ----------------------------------------------------------------------------

lassign [pin_hold_slack $pin_hold_here $pin_hold_work after] hold setup
set left 0
dict for {pin slack} $hold {
  if {$slack < 0} {
    incr left
    utl::warn FLW 1134 "Pin hold: $pin stays at $slack ps of hold at FF."
  }
}
utl::info FLW 1135 "Pin hold: $swapped band buffers swapped, $left partition inputs left short of hold at FF."
