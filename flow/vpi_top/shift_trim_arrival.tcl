# ============================================================================
# shift_trim_arrival.tcl: capture clock arrival at partitions and registers
# ============================================================================

# Run in sta with SHIFT_TRIM_LIBS (the partitions' views among them),
# SHIFT_TRIM_NETLIST, SHIFT_TRIM_SPEF, SHIFT_TRIM_SDC and SHIFT_TRIM_OUT set.
# Writes the mean late arrival of the top's own registers, then for each
# partition the late arrival at its clk_shift pin, that pin's slew, its
# view's insertion delay at that slew and the late arrival at each trim
# buffer's input back from the pin, in ps.

foreach library $::env(SHIFT_TRIM_LIBS) {
  read_liberty $library
}
read_verilog $::env(SHIFT_TRIM_NETLIST)
link_design vpi_top
read_spef $::env(SHIFT_TRIM_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_TRIM_SDC)
set_propagated_clock [all_clocks]

# Linear between the neighbouring entries, held at the table's ends
proc table_value {index table at} {
  if {$at <= [lindex $index 0]} {
    return [lindex $table 0]
  }
  for {set entry 1} {$entry < [llength $index]} {incr entry} {
    set upper [lindex $index $entry]
    if {$at <= $upper} {
      set lower [lindex $index $entry-1]
      set share [expr {($at - $lower) / ($upper - $lower)}]
      return [expr {[lindex $table $entry-1] + $share * ([lindex $table $entry] - [lindex $table $entry-1])}]
    }
  }
  return [lindex $table end]
}

# Midway between the view's min_clock_tree_path and max_clock_tree_path
# rise tables, read at the given slew
proc insertion_delay {lib_file slew} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\[^\}\]*?cell_rise\\((\[a-z_0-9\]+)\\) .\[^\}\]*?values\\(\"(\[0-9.,\]+)\"" \
            $text -> template table]} {
      error "no $type in $lib_file"
    }
    if {![regexp "lu_table_template\\($template\\) .\[^\}\]*?index_1\\(\"(\[0-9.,\]+)\"" $text -> index]} {
      error "no index of $template in $lib_file"
    }
    lappend values [table_value [split $index ,] [split $table ,] $slew]
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

set out [open $::env(SHIFT_TRIM_OUT) w]

# Top registers
set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  if {[string match u_partition* [get_full_name $pin]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {[catch {expr {double($arrival)}}] || abs($arrival) > 1e6} {
    continue
  }
  set total [expr {$total + $arrival}]
  incr count
}
if {$count == 0} {
  error "no clocked register of the top"
}
puts $out [format "top %d %.2f" $count [expr {$total / $count}]]

# Partition pins, each followed by the late arrival at the input of each
# trim buffer ahead of it, nearest the pin first: taking off the k nearest
# trims brings the pin to about the arrival at the k-th one's input.
foreach partition {0 1 2 3} {
  set pin [get_pins u_partition$partition/clk_shift]
  set master [get_property [get_cells u_partition$partition] ref_name]
  set view [lsearch -inline $::env(SHIFT_TRIM_LIBS) *${master}_*.lib]
  set slew [get_property $pin slew_max_rise]
  set arrival [get_property $pin arrival_max_rise]
  set line [format "u_partition%d %.2f %.2f %.2f" $partition $arrival $slew [insertion_delay $view $slew]]
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match shift_trim_* [get_full_name $cell]]} {
      break
    }
    set input [get_pins [get_full_name $cell]/A]
    append line [format " %.2f" [get_property $input arrival_max_rise]]
    set net [get_nets -of_objects $input]
  }
  puts $out $line
}
close $out
