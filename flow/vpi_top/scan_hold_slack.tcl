# ============================================================================
# scan_hold_slack.tcl: endpoint slack of one mode and corner
# ============================================================================

# Run in sta with SCAN_HOLD_LIBS, SCAN_HOLD_NETLIST, SCAN_HOLD_SPEF,
# SCAN_HOLD_SDC and SCAN_HOLD_OUT set. Writes one line for each timed data
# pin of a register or output port: the pin, its worst setup slack and its
# worst hold slack, in ps. The buffer macros' inputs count as data pins.
# With SCAN_HOLD_PINS set, it also writes there the worst setup slack
# through every input pin, and with SCAN_HOLD_PATHS, one line for each path
# under 10 ps of hold slack into an endpoint (up to 64 an endpoint): the
# endpoint, the path's slack and the input pins along it, from the endpoint
# back to the start.

foreach library $::env(SCAN_HOLD_LIBS) {
  read_liberty $library
}
read_verilog $::env(SCAN_HOLD_NETLIST)
link_design vpi_top
read_spef $::env(SCAN_HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SCAN_HOLD_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(SCAN_HOLD_OUT) w]
set macro_inputs {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeregfile_128x64"] \
               -filter "direction == input"] {
  if {![string match *clk [get_name $pin]]} {
    lappend macro_inputs $pin
  }
}
set endpoints [concat [all_registers -data_pins] $macro_inputs [get_ports -quiet -filter "direction == output" *]]
foreach pin $endpoints {
  set setup [get_property $pin slack_max]
  set hold  [get_property $pin slack_min]
  if {[catch {expr {double($setup) + double($hold)}}]} {
    continue
  }
  if {abs($setup) > 1e6 && abs($hold) > 1e6} {
    continue
  }
  puts $out [format "%s %.1f %.1f" [get_full_name $pin] $setup $hold]
}
close $out

if {[info exists ::env(SCAN_HOLD_PINS)]} {
  set out [open $::env(SCAN_HOLD_PINS) w]
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set setup [get_property $pin slack_max]
    if {[catch {expr {double($setup)}}] || abs($setup) > 1e6} {
      continue
    }
    puts $out [format "%s %.1f" [get_full_name $pin] $setup]
  }
  close $out
}

if {[info exists ::env(SCAN_HOLD_PATHS)]} {
  set out [open $::env(SCAN_HOLD_PATHS) w]
  foreach pin $endpoints {
    set hold [get_property $pin slack_min]
    if {[catch {expr {double($hold)}}] || $hold >= 10.0} {
      continue
    }
    foreach end [find_timing_paths -to $pin -path_delay min -group_path_count 64 \
                   -endpoint_path_count 64 -slack_max 10.0] {
      set pins {}
      foreach point [get_property $end points] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin direction] eq "input"} {
          set pins [linsert $pins 0 [get_full_name $point_pin]]
        }
      }
      puts $out [list [get_full_name $pin] [format %.1f [get_property $end slack]] $pins]
    }
  }
  close $out
}
