# ============================================================================
# flat_timing.tcl: slack across the hierarchy, one mode and corner
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

# ----------------------------------------------------------------------------
# Constraint gaps
# ----------------------------------------------------------------------------

tee -variable gaps_text {check_setup -verbose -unconstrained_endpoints -no_input_delay \
                           -no_output_delay -no_clock -generated_clocks}

set gap ""
set gap_names [dict create]
foreach line [split $gaps_text "\n"] {
  if {[regexp {^Warning: There (?:are|is) (\d+) (.+?)\.$} $line -> count what]} {
    set gap $what
    dict set gap_names $gap {}
  } elseif {$gap ne "" && [regexp {^\s+(\S.*)$} $line -> name]} {
    dict lappend gap_names $gap $name
  } elseif {[string trim $line] ne ""} {
    stop "constraint check: unparsed line '$line'"
  }
}

# Unclocked registers are listed for reading only, because a mode stops
# some clocks by case analysis. An input without a delay fails only if no
# exception times its paths (the resets have set_max_delay alone), and an
# input that drives nothing is listed as an endpoint but has no path.
dict for {what names} $gap_names {
  record gap "$what: [llength $names], [lrange $names 0 7]"
  if {[string match *unclocked* $what]} {
    continue
  }
  if {[string match "input ports missing*" $what]} {
    set names [lmap name $names {
      if {[llength [find_timing_paths -from [get_ports $name] -path_delay max]]} continue
      set name
    }]
    set what "inputs without a delay or a timed path"
  }
  if {[string match "unconstrained endpoints" $what]} {
    set unloaded {}
    set names [lmap name $names {
      set port [get_ports -quiet $name]
      set net  [expr {$port eq "" ? "" : [get_nets -quiet $name]}]
      if {$port ne "" && [get_property $port direction] eq "input"
          && ($net eq "" || ![llength [get_pins -quiet -of_objects $net]])} {
        lappend unloaded $name
        continue
      }
      set name
    }]
    if {[llength $unloaded]} {
      record note "[llength $unloaded] inputs drive nothing: $unloaded"
    }
  }
  if {[llength $names]} {
    record problem "$mode $corner: [llength $names] $what, [lrange $names 0 7]"
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]

if {$setup_wns < 0} {
  record problem "$mode $corner: setup misses by [format %.1f [expr {-$setup_wns}]] ps"
}
if {$hold_wns < 0} {
  record problem "$mode $corner: hold misses by [format %.1f [expr {-$hold_wns}]] ps"
}

# ----------------------------------------------------------------------------
# Fabric ports
# ----------------------------------------------------------------------------

# The constraints hold every fabric port to 355 ps outside the top, so the
# worst path through these ports shows whether the budget is kept.
set fabric_inputs  [get_ports -filter "direction == input"  fabric_*]
set fabric_outputs [get_ports -filter "direction == output" fabric_*]

set fabric [dict create]
foreach delay {max min} {
  set worst ""
  set ends [concat \
    [find_timing_paths -from $fabric_inputs -path_delay $delay -sort_by_slack -group_path_count 1] \
    [find_timing_paths -to $fabric_outputs -path_delay $delay -sort_by_slack -group_path_count 1]]
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set route "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
    }
  }
  if {$worst eq ""} {
    record problem "$mode $corner: no timed path at the fabric ports ($delay)"
    dict set fabric $delay -
    continue
  }
  dict set fabric $delay [format %.1f $worst]
  record path "fabric $delay [format %.1f $worst] $route"
  if {$worst < 0} {
    record problem "$mode $corner: fabric port paths miss by [format %.1f [expr {-$worst}]] ps ($delay)"
  }
}

record header "timing mode corner setup_wns setup_tns hold_wns hold_tns fabric_setup fabric_hold"
record row [format "timing %s %s %.1f %.1f %.1f %.1f %s %s" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns [dict get $fabric max] [dict get $fabric min]]

# ----------------------------------------------------------------------------
# Slack by instance
# ----------------------------------------------------------------------------

# Hold inside a partition reads a few ps worse flat than alone, and this
# table shows by how much.
set worst [dict create]
dict for {scope module} $module_of {
  dict set worst $scope {max "" min ""}
}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set scope [scope_of [get_full_name $pin]]
  foreach delay {max min} {
    set slack [get_property $pin slack_$delay]
    if {abs($slack) > 1e6} {
      continue
    }
    set known [dict get $worst $scope $delay]
    if {$known eq "" || $slack < $known} {
      dict set worst $scope $delay $slack
    }
  }
}

record header "instance mode corner scope setup_wns hold_wns"
dict for {scope slacks} $worst {
  set figures [lmap delay {max min} {
    set slack [dict get $slacks $delay]
    expr {$slack eq "" ? "-" : [format %.1f $slack]}
  }]
  record row "instance $mode $corner $scope [join $figures]"
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

foreach delay {max min} {
  set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 5 -endpoint_path_count 1]
  set ranked [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
  foreach item [lrange $ranked 0 4] {
    lassign $item slack end
    record path [format "%s %.1f %s -> %s" $delay $slack \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

record end ""
close $report_channel
