# ============================================================================
# shift_windows.tcl: clock arrival windows of the shift phase groups
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

if {$mode ne "shift"} {
  stop "the windows are measured in shift mode, not $mode"
}

set separation 900.0
set groups     {0 1 2 3}

# ----------------------------------------------------------------------------
# Sinks of each phase
# ----------------------------------------------------------------------------

# Every register clock pin is sorted by the shift clocks that reach it.
# Partition g must be clocked by clk_shift{g} alone.
set sinks      [dict create]
set misplaced  [dict create]
set unclocked  {}
foreach pin [all_registers -clock_pins] {
  set name   [get_full_name $pin]
  set scope  [scope_of $name]
  set phases [lsort [lmap clock [get_property $pin clocks] {
    set clock_name [get_name $clock]
    if {![regexp {^clk_shift(\d)$} $clock_name -> group]} continue
    set group
  }]]
  if {[llength $phases] > 1 || ($scope ne $top && [regexp {(\d+)$} $scope -> partition] && $phases ne $partition)} {
    dict lappend misplaced $scope "$name ($phases)"
    continue
  }
  if {![llength $phases]} {
    lappend unclocked $name
    continue
  }
  dict lappend sinks $phases $pin
}

dict for {scope names} $misplaced {
  record problem "$scope has [llength $names] sinks on several phases or on another partition's, first [lrange $names 0 3]"
}
record note "[llength $unclocked] register clock pins see no shift phase, first [lrange $unclocked 0 3]"

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

# Arrivals are absolute, with the phase's own edge included, and carry the
# constraints' early and late derates.
set period ""
set window [dict create]
record header "group corner clock sinks in_partition in_top edge early late spread earliest_sink latest_sink"
foreach group $groups {
  set clock [get_clocks clk_shift$group]
  if {![dict exists $sinks $group]} {
    stop "clk_shift$group reaches no register"
  }
  if {$period eq ""} {
    set period [get_property $clock period]
  } elseif {[get_property $clock period] != $period} {
    stop "the shift phases have different periods"
  }
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]

  set early  ""
  set late   ""
  set in_top 0
  set silent {}
  foreach pin [dict get $sinks $group] {
    set name          [get_full_name $pin]
    set arrival_early [get_property $pin arrival_min_rise]
    set arrival_late  [get_property $pin arrival_max_rise]
    if {abs($arrival_early) > 1e6 || abs($arrival_late) > 1e6} {
      lappend silent $name
      continue
    }
    if {$early eq "" || $arrival_early < $early} {
      set early $arrival_early
      set earliest $name
    }
    if {$late eq "" || $arrival_late > $late} {
      set late $arrival_late
      set latest $name
    }
    if {[scope_of $name] eq $top} {
      incr in_top
    }
  }
  if {[llength $silent]} {
    record problem "[llength $silent] sinks of clk_shift$group have no arrival, first [lrange $silent 0 3]"
  }
  if {$early eq ""} {
    stop "no sink of clk_shift$group has an arrival"
  }
  set count [llength [dict get $sinks $group]]
  dict set window $group [list $early $late $edge]
  record row [format "group %s clk_shift%s %d %d %d %.1f %.1f %.1f %.1f %s %s" $corner $group \
    $count [expr {$count - $in_top}] $in_top $edge [expr {$early - $edge}] [expr {$late - $edge}] \
    [expr {$late - $early}] $earliest $latest]
}

# ----------------------------------------------------------------------------
# Cross-check
# ----------------------------------------------------------------------------

# The timer's own latency report must give the same window, or the sinks
# were not read as it reads them.
tee -variable latency_text [list report_clock_latency -clocks [get_clocks clk_shift*] -digits 3]
set clock_name ""
set edges ""
foreach line [split $latency_text "\n"] {
  if {[regexp {^Clock (\S+)$} $line -> clock_name]} {
    set edges ""
  } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
    set edges "$from $to"
  } elseif {$edges eq "rise rise" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> low high]} {
    dict set reported $clock_name [list $low $high]
  }
}
foreach group $groups {
  if {![info exists reported] || ![dict exists $reported clk_shift$group]} {
    stop "the latency report has no rising window for clk_shift$group"
  }
  lassign [dict get $window $group] early late edge
  lassign [dict get $reported clk_shift$group] low high
  if {abs($low - ($early - $edge)) > 0.5 || abs($high - ($late - $edge)) > 0.5} {
    record problem "clk_shift$group: window [format {%.1f %.1f} [expr {$early - $edge}] [expr {$late - $edge}]] against the latency report's $low $high"
  }
}

# ----------------------------------------------------------------------------
# Separation
# ----------------------------------------------------------------------------

# The pair from the last phase to the first crosses into the next frame.
record header "pair corner from to spacing gap verdict"
foreach group $groups {
  set next [expr {($group + 1) % [llength $groups]}]
  lassign [dict get $window $group] early late edge
  lassign [dict get $window $next] next_early next_late next_edge
  if {$next == 0} {
    set next_early [expr {$next_early + $period}]
    set next_edge  [expr {$next_edge + $period}]
  }
  set gap [expr {$next_early - $late}]
  set verdict [expr {$gap >= $separation ? "pass" : "FAIL"}]
  record row [format "pair %s clk_shift%s clk_shift%s %.1f %.1f %s" $corner $group $next \
    [expr {$next_edge - $edge}] $gap $verdict]
  if {$gap < $separation} {
    record problem [format "%s: clk_shift%s to clk_shift%s are %.1f ps apart, under %.0f" \
      $corner $group $next $gap $separation]
  }
}

record end ""
close $report_channel
