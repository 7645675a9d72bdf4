# ============================================================================
# scan_hold_slack.tcl: endpoint slack of one mode and corner
# ============================================================================

# Run in sta with SCAN_HOLD_LIBS, SCAN_HOLD_NETLIST, SCAN_HOLD_SPEF,
# SCAN_HOLD_SDC and SCAN_HOLD_OUT set. Writes one line for each timed data
# pin of a register or output port: the pin, its worst setup slack and its
# worst hold slack, in ps. The buffer macros' inputs count as data pins.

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
