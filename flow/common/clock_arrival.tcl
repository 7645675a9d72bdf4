# ============================================================================
# clock_arrival.tcl: clock arrival at the registers, one mode
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file join $::env(SPEF_DIR) $::env(DESIGN_NAME)_$corner.spef]
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# The mean is taken as the constraints take it for the port budgets. The
# early and late ends are those of the rising edge at every register clock
# pin, hardened blocks' own trees and the derates included, each with the
# pin where it lies.
proc latency_ends {text clock} {
  set found 0
  set pins {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq "Clock $clock"} {
      set found 1
    } elseif {$found && [regexp {network latency (\S+)$} $line -> pin]} {
      lappend pins $pin
    } elseif {$found && [regexp {^\s*([0-9.-]+)\s+([0-9.-]+) latency$} $line -> early late]} {
      # Both ends at one pin share a line.
      if {[llength $pins] == 1} {
        lappend pins [lindex $pins 0]
      } elseif {[llength $pins] != 2} {
        utl::error FLW 1066 "No end pins of $clock in the clock report."
      }
      return [list $early $late {*}$pins]
    }
  }
  utl::error FLW 1064 "No latency of $clock in the clock report."
}

# The derated ends are the tree as the block's timing sees it. The ends
# without derates are what the timing views carry, so the view check
# compares those, and their pins may differ from the derated ones.
set mode $::env(REPORT_MODE)
set rows {}
foreach corner $::env(CORNERS) {
  tee -variable latencies "report_clock_latency -scenes $corner -include_internal_latency -digits 1"
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    if {[llength [all_registers -clock $clock -clock_pins]] == 0} {
      continue
    }
    dict set rows $corner $clock [list [mean_clock_arrival $clock $corner] {*}[latency_ends $latencies $clock]]
  }
}

unset_timing_derate
set report [open $::env(REPORT_FILE) w]
puts $report [format "%-8s %-8s %-11s %9s %9s %9s  %s  %s  %s  %s  %s  %s" mode corner clock mean_ps \
  early_ps late_ps early_pin late_pin base_early_ps base_late_ps base_early_pin base_late_pin]
foreach corner $::env(CORNERS) {
  tee -variable latencies "report_clock_latency -scenes $corner -include_internal_latency -digits 1"
  dict for {clock row} [dict get $rows $corner] {
    lassign $row mean early late early_pin late_pin
    lassign [latency_ends $latencies $clock] base_early base_late base_early_pin base_late_pin
    puts $report [format "%-8s %-8s %-11s %9.1f %9.1f %9.1f  %s  %s  %9.1f %9.1f  %s  %s" $mode $corner \
      $clock $mean $early $late $early_pin $late_pin $base_early $base_late $base_early_pin $base_late_pin]
  }
}
close $report
utl::info FLW 1065 "Wrote the clock arrivals of $::env(DESIGN_NAME) in $mode."
