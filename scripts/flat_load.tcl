# ============================================================================
# flat_load.tcl: top and partitions linked flat, one mode and corner
# ============================================================================

set report_channel [open $::env(FLAT_REPORT) w]

proc record {kind text} {
  puts $::report_channel "$kind $text"
  flush $::report_channel
  puts "$kind $text"
}

# An input that cannot be read ends the session. The summary fails it.
proc stop {text} {
  record problem $text
  record end ""
  close $::report_channel
  exit 0
}

# OpenSTA names its output capture differently from the router.
if {[info commands tee] eq ""} {
  proc tee {option name script} {
    uplevel 1 [list with_output_to_variable $name $script]
  }
}

set top    $::env(FLAT_TOP)
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
record session "$mode $corner"

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

foreach file [concat $::env(FLAT_LIBERTY) $::env(FLAT_NETLISTS) [list $::env(FLAT_SDC)]] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}

foreach file $::env(FLAT_LIBERTY) {
  read_liberty $file
  record file "liberty $file"
}

foreach file $::env(FLAT_NETLISTS) {
  read_verilog $file
  record file "netlist $file"
}

link_design $top

# Settings of the timer's own, kept apart from this script
if {[info exists ::env(FLAT_TIMER_SETTINGS)] && $::env(FLAT_TIMER_SETTINGS) ne ""} {
  source $::env(FLAT_TIMER_SETTINGS)
  record file "settings $::env(FLAT_TIMER_SETTINGS)"
}

# A module that no netlist defines is linked as an empty leaf cell, so every
# leaf must have a library cell behind it.
set empty_cells {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_lib_cells -quiet -of_objects $cell] eq ""} {
    lappend empty_cells [get_full_name $cell]
  }
}
if {[llength $empty_cells]} {
  stop "link: [llength $empty_cells] cells have no library cell or module, first [lrange $empty_cells 0 3]"
}

set module_of [dict create $top $top]
foreach entry $::env(FLAT_INSTANCES) {
  lassign [split $entry =] instance module
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne $module} {
    stop "link: $instance is not an instance of $module"
  }
  dict set module_of $instance $module
  record link "$instance $module [llength [get_cells $instance/*]] cells"
}
record link "$top [llength [get_cells -hierarchical *]] cells in all"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set spef_of [dict create]
foreach entry $::env(FLAT_SPEF) {
  lassign [split $entry =] scope file
  if {![dict exists $module_of $scope]} {
    stop "parasitics given for $scope, which is neither the top nor a listed instance"
  }
  dict set spef_of $scope $file
}

# A file of the wrong block is refused by its header, before any net of it
# is read.
proc spef_design {file} {
  set channel [open $file]
  for {set line 0} {$line < 20 && [gets $channel text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $text -> design]} {
      close $channel
      return $design
    }
  }
  close $channel
  return ""
}

set spef_read [dict create]
dict for {scope module} $module_of {
  if {![dict exists $spef_of $scope]} {
    record problem "development run: no parasitics for $scope, whose nets are timed without wires"
    continue
  }
  set file [dict get $spef_of $scope]
  if {![file readable $file]} {
    record problem "missing parasitics $file for $scope"
    continue
  }
  set design [spef_design $file]
  if {$design ne $module} {
    record problem "$file describes '$design', not $module, so it is not read for $scope"
    continue
  }
  if {$scope eq $top} {
    read_spef $file
  } else {
    read_spef -path $scope $file
  }
  dict set spef_read $scope $file
  record file "parasitics $scope $file"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
record file "constraints $::env(FLAT_SDC)"

# Analysis settings of sign-off's timing
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The port loads are set by the constraints, after the top's nets were
# annotated, and are timed wrongly until that file is read again.
if {[dict exists $spef_read $top]} {
  read_spef [dict get $spef_read $top]
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# Timing is updated first, so that its warnings go to the log and not into
# the reports that are read below.
sta::worst_slack -max

tee -variable annotation_text {report_parasitic_annotation -report_unannotated}

set found {}
set section ""
set missing_loads [dict create]
foreach line [split $annotation_text "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set found unannotated count $count
    dict set found unannotated pins {}
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partly
    dict set found partly count $count
    dict set found partly pins {}
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    dict with found $section { lappend pins $name }
    set driver $name
  } elseif {$section eq "partly" && [regexp {^  (\S+)$} $line -> name]} {
    dict lappend missing_loads $driver $name
  } elseif {[string trim $line] ne ""} {
    stop "annotation report: unparsed line '$line'"
  }
}
foreach section {unannotated partly} {
  if {![dict exists $found $section]} {
    stop "annotation report: no count of $section drivers"
  }
  if {[llength [dict get $found $section pins]] != [dict get $found $section count]} {
    stop "annotation report: the $section count and its list differ"
  }
}

proc scope_of {name} {
  foreach scope [dict keys $::module_of] {
    if {[string match $scope/* $name]} {
      return $scope
    }
  }
  return $::top
}

# A driver whose net reaches no other pin or port carries no timing, so it
# is counted apart and does not fail the run. OpenSTA does not join a
# partition's parasitics to the top's at its pins, and lists the drivers of
# those nets as partly annotated with their loads in the other level, which
# are counted apart too. The router joins them.
set tally [dict create]
dict for {scope module} $module_of {
  dict set tally $scope {unannotated 0 partly 0 unloaded 0 across 0}
}
foreach section {unannotated partly} {
  foreach name [dict get $found $section pins] {
    set scope [scope_of $name]
    if {$section eq "partly" && [dict exists $missing_loads $name]} {
      set other_level 1
      foreach load [dict get $missing_loads $name] {
        if {[scope_of $load] eq $scope} {
          set other_level 0
        }
      }
      if {$other_level} {
        dict with tally $scope { incr across }
        continue
      }
    }
    set pin   [sta::find_pin $name]
    set net   [get_nets -quiet -of_objects $pin]
    set other 0
    if {$net ne ""} {
      set other [expr {[llength [get_pins -of_objects $net]] - 1 + [llength [get_ports -quiet -of_objects $net]]}]
    }
    if {$other > 0} {
      dict with tally $scope { incr $section }
    } else {
      dict with tally $scope { incr unloaded }
    }
  }
}

dict for {scope counts} $tally {
  if {$scope eq $top} {
    set nets [llength [get_nets *]]
  } else {
    set nets [llength [get_nets $scope/*]]
  }
  dict with counts {
    record annotation "$scope nets $nets unannotated $unannotated partly $partly without_load $unloaded across_levels $across"
    if {$unannotated + $partly > 0} {
      record problem "$scope has [expr {$unannotated + $partly}] nets without full parasitics"
    }
  }
}
