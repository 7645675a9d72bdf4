# ============================================================================
# pin_slew_check.tcl: pins near or over their slew limit, one corner
# ============================================================================

# Run in sta with PIN_SLEW_LIBS, PIN_SLEW_NETLIST, PIN_SLEW_SPEF,
# PIN_SLEW_SDC, PIN_SLEW_MARGIN and PIN_SLEW_OUT set. Writes one line for
# each pin whose slew lies within PIN_SLEW_MARGIN ps of its limit or over
# it: the pin, its limit, its slew and the slack, in ps. The timer's report
# of the 1,000 pins nearest their limit is read, and a line of it that
# cannot be read stops the run, as does a list that reaches that count
# inside the margin.

foreach library $::env(PIN_SLEW_LIBS) {
  read_liberty $library
}
read_verilog $::env(PIN_SLEW_NETLIST)
link_design vpi_top
read_spef $::env(PIN_SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PIN_SLEW_SDC)
set_propagated_clock [all_clocks]

# The kit's Liberty counts time in ps, as the constraints do.
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
  error "pin_slew_check: the time unit is [sta::unit_scale time] s, not 1 ps."
}

set count 1000
set report [file rootname $::env(PIN_SLEW_OUT)].rpt
report_check_types -max_slew -max_count $count > $report

set in [open $report r]
set out [open $::env(PIN_SLEW_OUT) w]
set rows 0
set near 0
set header 0
while {[gets $in line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || $line eq "max slew" || [string match -* $line]} {
    continue
  }
  if {[regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
    set header 1
    continue
  }
  if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)(\s+\((VIOLATED|MET)\))?$} $line -> pin limit slew slack]} {
    error "pin_slew_check: cannot read the line '$line' of $report."
  }
  incr rows
  if {$slack < $::env(PIN_SLEW_MARGIN)} {
    puts $out [format "%s %.2f %.2f %.2f" $pin $limit $slew $slack]
    incr near
  }
}
close $in
close $out
if {!$header || $rows == 0} {
  error "pin_slew_check: $report holds no slew table."
}
if {$near >= $count} {
  error "pin_slew_check: all $count pins of the report lie within the margin."
}
puts "pin_slew_check: $near of $rows pins within $::env(PIN_SLEW_MARGIN) ps of their slew limit."
