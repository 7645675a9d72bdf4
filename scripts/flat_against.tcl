# ============================================================================
# flat_against.tcl: flat timing of sign-off's own paths, one mode and corner
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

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
    # Sign-off lists each endpoint's worst path, so the worst path into the
    # endpoint is taken here too.
    set to_pin [sta::find_pin $end]
    set path_end ""
    if {$to_pin ne "" && $to_pin ne "NULL"} {
      set worst ""
      foreach candidate [find_timing_paths -to $to_pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $candidate slack] < $worst} {
          set worst [get_property $candidate slack]
          set path_end $candidate
        }
      }
    }
    if {$path_end eq ""} {
      puts $against [join [list $side $kind - - - - - $end $start] \t]
      continue
    }
    # OpenSTA counts an output's budget from the reference's data-side
    # arrival, as sign-off does, and its path ends give no credit figure, so
    # the counted figure is its slack. The router's path ends give the credit.
    set slack  [get_property $path_end slack]
    set router [expr {![catch {$path_end crpr} crpr]}]
    set credit [expr {$router ? abs([sta::time_sta_ui $crpr]) : 0.0}]
    set window 0.0
    set reference -
    set clock_pin ""
    if {$router && [$path_end is_output_delay]} {
      set clock_pin [get_property $path_end endpoint_clock_pin]
    }
    if {$clock_pin ne ""} {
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
