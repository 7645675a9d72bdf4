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
      set net  [expr {$port eq "" ? "" : [get_nets -quiet -of_objects $port]}]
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

# ----------------------------------------------------------------------------
# Paths against sign-off
# ----------------------------------------------------------------------------

# The candidates are sign-off's own endpoints of this mode and corner that lie
# wholly in the top. Each selected one is timed here from the same startpoint
# and written with the figures that the comparison needs.
if {[info exists ::env(FLAT_AGAINST_PATHS)] && $::env(FLAT_AGAINST_PATHS) ne ""} {
  set against_limit 20

  # Clock group of each top register: the registers that the clock of group
  # gate g reaches through buffers and clock gates
  set register_clocks [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set register_clocks [get_full_name $pin] 1
  }
  set group_of [dict create]
  set phase_gates [get_cells -quiet -filter "ref_name =~ ICG*" u_phase_gen.gen_phase*u_group_gate*]
  if {[llength $phase_gates] != 4} {
    stop "paths against sign-off: [llength $phase_gates] group gates found, not 4"
  }
  foreach gate $phase_gates {
    regexp {gen_phase\[(\d)\]} [get_full_name $gate] -> group
    set nets [list [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]
    set seen [dict create]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
      dict set seen [get_full_name $net] 1
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $load]
        if {[string match u_partition* $name]} continue
        if {[dict exists $register_clocks $name]} {
          set instance [file dirname $name]
          if {[dict exists $group_of $instance] && [dict get $group_of $instance] != $group} {
            dict set group_of $instance -
          } else {
            dict set group_of $instance $group
          }
          continue
        }
        set cell [get_cells -of_objects $load]
        if {[string match ICG* [get_property $cell ref_name]] && ![string match */CLK $name]} continue
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          lappend nets [get_nets -quiet -of_objects $output]
        }
      }
    }
  }
  set group_count [dict create]
  dict for {instance group} $group_of {
    dict incr group_count $group
  }
  record note "paths against sign-off: top registers by clock group [lsort -stride 2 -index 0 $group_count]"

  # Selection: every listed report item, and the worst few of each kind
  set channel [open $::env(FLAT_AGAINST_PATHS)]
  set selected {}
  set kinds [dict create]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] side source slack end start
    if {$source eq "report"} {
      lappend selected [list $side report $end $start]
      continue
    }
    if {$source eq "output" || $source eq "input"} {
      set kind $source
    } else {
      set from [expr {[dict exists $group_of [file dirname $start]] ? [dict get $group_of [file dirname $start]] : "-"}]
      set to   [expr {[dict exists $group_of [file dirname $end]] ? [dict get $group_of [file dirname $end]] : "-"}]
      if {$from eq "-" || $to eq "-" || $from == $to} continue
      set kind "group$from>$to"
    }
    dict lappend kinds "$side $kind" [list $slack $end $start]
  }
  close $channel
  dict for {key entries} $kinds {
    lassign $key side kind
    foreach entry [lrange [lsort -real -index 0 $entries] 0 [expr {$against_limit - 1}]] {
      lassign $entry slack end start
      lappend selected [list $side $kind $end $start]
    }
  }
  if {![llength $selected]} {
    stop "paths against sign-off: no path selected from $::env(FLAT_AGAINST_PATHS)"
  }

  # Output budgets count from the reference register's clock arrival. Sign-off
  # takes the arrival on the data path's side (early for hold, late for
  # setup) with no common-path credit, and this timer the capture side with
  # the credit. For those ends the figure that sign-off's counting would give
  # is written beside the timer's own, so that the rest can be compared.
  set against [open $::env(FLAT_AGAINST_REPORT) w]
  puts $against [join {side kind flat_ps counted_ps window_ps credit_ps reference end start} \t]
  foreach item $selected {
    lassign $item side kind end start
    set from_pin [sta::find_pin $start]
    set to_pin   [sta::find_pin $end]
    set path_end ""
    if {$from_pin ne "" && $from_pin ne "NULL" && $to_pin ne "" && $to_pin ne "NULL"} {
      set path_end [lindex [find_timing_paths -from $from_pin -to $to_pin -path_delay $side] 0]
    }
    if {$path_end eq ""} {
      puts $against [join [list $side $kind - - - - - $end $start] \t]
      continue
    }
    set slack  [get_property $path_end slack]
    set credit [expr {abs([sta::time_sta_ui [$path_end crpr]])}]
    set window 0.0
    set reference -
    set clock_pin [get_property $path_end endpoint_clock_pin]
    if {[$path_end is_output_delay] && $clock_pin ne ""} {
      set reference [get_full_name $clock_pin]
      set window [expr {[get_property $clock_pin arrival_max_rise] - [get_property $clock_pin arrival_min_rise]}]
      set counted [expr {$slack + $window - $credit}]
    } else {
      set counted $slack
      set credit 0.0
    }
    puts $against [join [list $side $kind [format %.3f $slack] [format %.3f $counted] \
      [format %.3f $window] [format %.3f $credit] $reference $end $start] \t]
  }
  puts $against end
  close $against
  record note "paths against sign-off: [llength $selected] paths timed into $::env(FLAT_AGAINST_REPORT)"
}

# ----------------------------------------------------------------------------
# Partition pins timed
# ----------------------------------------------------------------------------

# A partition input is timed when a constrained path runs through it: the
# net inside the partition, which the pin alone drives, reaches a leaf pin
# or port with a finite slack. A partition output is timed when the top's
# net that it alone drives does. An output whose driver the mode holds
# constant is listed as such, because a view's arcs carry no case analysis.
# The clock pin is left out, since its net is a clock's.
proc boundary_slack {object side} {
  set slack [get_property $object slack_$side]
  return [expr {![catch {expr {double($slack)}}] && abs($slack) < 1e6}]
}

proc boundary_timed {net side} {
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    if {[boundary_slack $port $side]} {
      return 1
    }
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    # A net from one partition to another goes on inside the second one.
    if {[get_property $load is_hierarchical]} {
      set timed [boundary_timed [[$load term] net] $side]
    } else {
      set timed [boundary_slack $load $side]
    }
    if {$timed} {
      return 1
    }
  }
  return 0
}

proc boundary_constant {pin} {
  foreach driver [get_pins -quiet -of_objects [[$pin term] net] -filter "direction == output"] {
    if {![get_property $driver is_hierarchical] && [sta::pin_sim_logic_value $driver] in {0 1}} {
      return 1
    }
  }
  return 0
}

if {[info exists ::env(FLAT_BOUNDARY_REPORT)] && $::env(FLAT_BOUNDARY_REPORT) ne ""} {
  set boundary [open $::env(FLAT_BOUNDARY_REPORT) w]
  puts $boundary [join {side direction pin} \t]
  set counts [dict create]
  dict for {instance module} $module_of {
    if {$instance eq $top} {
      continue
    }
    foreach pin [get_pins $instance/*] {
      set direction [get_property $pin direction]
      if {$direction eq "input" && [get_name $pin] ne "clk"} {
        set net [[$pin term] net]
      } elseif {$direction eq "output"} {
        set net [get_nets -quiet -of_objects $pin]
      } else {
        continue
      }
      foreach side {max min} {
        if {[boundary_timed $net $side]} {
          puts $boundary [join [list $side $direction [get_full_name $pin]] \t]
          dict incr counts "$side $direction"
        } elseif {$direction eq "output" && [boundary_constant $pin]} {
          puts $boundary [join [list $side constant [get_full_name $pin]] \t]
          dict incr counts "$side constant"
        }
      }
    }
  }
  puts $boundary end
  close $boundary
  record note "partition pins timed: [lsort -stride 2 -index 0 $counts]"
}

record end ""
close $report_channel
