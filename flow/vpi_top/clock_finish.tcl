# ============================================================================
# clock_finish.tcl: macro clocks onto the tree, then timing repair
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Leaf nets of a register tree
# ----------------------------------------------------------------------------

# Follows buffers only, so every net returned carries the clock of the
# start net. Each leaf comes with the place of its driver.
proc register_leaf_nets {start_net} {
  set leaves {}
  set pending [list $start_net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set clocks_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set clocks_flops 1
      } elseif {[regexp {^(BUF|HB)[^_]*_ASAP7} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$clocks_flops} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lassign [[$driver getInst] getLocation] x y
        lappend leaves [list $net $x $y]
      }
    }
  }
  return $leaves
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
estimate_parasitics -placement

proc pin_arrival {pin corner {clock clk_core}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 [get_pins $pin]}
  if {![regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
    utl::error FLW 986 "No $clock arrival at $pin in $corner."
  }
  return [expr {($early + $late) / 2}]
}

# Midway between the first entries of min_clock_tree_path and
# max_clock_tree_path in a partition's view
proc insertion_delay {lib_file} {
  set text [read [set channel [open $lib_file]]]
  close $channel
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\[^\}\]*?values\\(\"(\[0-9.\]+)," $text -> value]} {
      utl::error FLW 987 "No $type in $lib_file."
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

proc partition_arrival {partition corner} {
  set variable [expr {$corner eq "slow" ? "SLOW_LIB_FILES" : "FAST_LIB_FILES"}]
  set master [[[ord::get_db_block] findInst u_partition$partition] getMaster]
  set lib_file [lsearch -inline $::env($variable) *[$master getName]_$corner.lib]
  return [expr {[pin_arrival u_partition$partition/clk $corner] + [insertion_delay $lib_file]}]
}

# A string of SLVT BUFx4 ahead of the given pins, each buffer about 20 ps at
# SS and 13 ps at FF. The count is set from SS, where the budgets bind,
# since every clock path now scales alike.
set step_delay [dict create slow 20.0 fast 13.0]

proc string_ahead {pins name count {location ""}} {
  set buffers {}
  for {set index 0} {$index < $count} {incr index} {
    if {$location ne ""} {
      lassign $location x y
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [get_pins $pins] \
                    -location [list [expr {$x + 0.6 * $index}] $y] -buffer_name $name -net_name $name]
    } else {
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [get_pins $pins] \
                    -buffer_name $name -net_name $name]
    }
    lappend buffers $buffer
    set pins [list "[get_full_name $buffer]/A"]
  }
  foreach buffer $buffers {
    set_dont_touch $buffer
  }
  return [llength $buffers]
}

# ----------------------------------------------------------------------------
# Phase gates on the root
# ----------------------------------------------------------------------------

# The tree builder buffers the root mux's net to balance the gates against
# the trees behind them, which put 217 ps ahead of the partition gates at SS.
# Every phase gate reads the root mux's output directly instead, and the
# balance is made by the trunks, trims and string below.
proc unloaded_buffers_out {net stop_net} {
  while {$net ne $stop_net && [llength [$net getITerms]] == 1} {
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      break
    }
    set input_net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

set root_out [[[$block findInst $::root_mux] getFirstOutput] getNet]
foreach name [concat $::partition_gates $::group_gates] {
  unset_dont_touch [get_cells $name]
  set iterm [[$block findInst $name] findITerm CLK]
  set net [$iterm getNet]
  if {$net ne $root_out} {
    $iterm disconnect
    $iterm connect $root_out
    unloaded_buffers_out $net $root_out
  }
  set_dont_touch [get_cells $name]
}
detailed_placement

# ----------------------------------------------------------------------------
# Partition trunks
# ----------------------------------------------------------------------------

# The tree builder balances one trunk from a root beside the phase gates to
# the four partition pins, on the clock family and with no insertion delay.
# Each partition then gets a copy of its own branch, cell for cell and place
# for place, driven by its phase gate, and the shared trunk is taken out.
set gate [$block findInst [lindex $::partition_gates 0]]
lassign [$gate getLocation] gate_x gate_y
set trunk_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] \
                  partition_clock_root]
set trunk_net [odb::dbNet_create $block partition_clock]
$trunk_net setSigType CLOCK
[$trunk_root findITerm A] connect [[$gate findITerm CLK] getNet]
[$trunk_root findITerm Y] connect $trunk_net
$trunk_root setLocation [expr {$gate_x + 4 * $dbu}] $gate_y
$trunk_root setPlacementStatus PLACED
foreach inst_name $::partition_clock_pins {
  [[$block findInst $inst_name] findITerm clk] connect $trunk_net
}
detailed_placement
clock_tree_synthesis -clk_nets partition_clock -no_insertion_delay -max_skew 10 \
  -no_gate_clones -apply_ndr none -buf_list [lmap size {4 8 12f 16f 24} {string cat BUFx${size}_ASAP7_75t_SL}]

set shared {}
foreach partition {0 1 2 3} {
  set inst [$block findInst u_partition$partition]
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set stages {}
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {[$driver getName] eq "partition_clock_root"} {
      break
    }
    lassign [$driver getLocation] x y
    set stages [linsert $stages 0 [list [[$driver getMaster] getName] $x $y]]
    lappend shared [$driver getName]
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  set stages [linsert $stages 0 [list BUFx16f_ASAP7_75t_SL [expr {$gate_x + 4 * $dbu}] $gate_y]]
  $pin disconnect

  set current [[[$block findInst [lindex $::partition_gates $partition]] findITerm GCLK] getNet]
  set index 0
  foreach stage $stages {
    lassign $stage master_name x y
    set name partition_trunk_${partition}_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set stage_net [odb::dbNet_create $block ${name}_clock]
    $stage_net setSigType CLOCK
    [$buffer findITerm A] connect $current
    [$buffer findITerm Y] connect $stage_net
    $buffer setLocation $x [expr {$y + $partition * $dbu / 4}]
    $buffer setPlacementStatus PLACED
    set current $stage_net
    incr index
  }
  $pin connect $current
  utl::info FLW 983 "u_partition$partition trunk of $index cells from its phase gate."
}

# The shared trunk goes, with every net that it leaves empty
set nets [list $trunk_net]
foreach name [concat [lsort -unique $shared] partition_clock_root] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $nets] {
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match partition_trunk_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# ----------------------------------------------------------------------------
# Partition trims
# ----------------------------------------------------------------------------

# The branches differ in length and the two variants' insertion delays
# differ, so each partition but the latest gets a short string at its pin
# that brings it to the latest.
estimate_parasitics -placement
set latest 0.0
foreach partition {0 1 2 3} {
  set arrival($partition) [partition_arrival $partition slow]
  set latest [expr {max($latest, $arrival($partition))}]
}
foreach partition {0 1 2 3} {
  set needed [expr {$latest - $arrival($partition)}]
  set count [expr {int(round($needed / [dict get $step_delay slow]))}]
  string_ahead [list u_partition$partition/clk] partition_trim_$partition $count
  utl::info FLW 990 [format "u_partition%d at %.1f ps at SS and %.1f at FF, %.1f ps before the latest at SS: %d buffers." \
    $partition $arrival($partition) [partition_arrival $partition fast] $needed $count]
}
detailed_placement

# ----------------------------------------------------------------------------
# Group trims
# ----------------------------------------------------------------------------

# The four group trees come out up to 25 ps apart at FF, and in shift each
# partition's fabric ports count from its own group's mean arrival, so an
# early group took fabric input hold in shift to -6.9 ps. Each group but the
# latest gets a short string behind its gate that brings its mean to the
# latest group's, small enough that the paths between groups pay no more
# than a picosecond of derate on it.
proc group_sinks {gate} {
  set sinks {}
  set nets [list [get_nets -of_objects [get_pins $gate/GCLK]]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[regexp {^(DFF|SDF)} $master]} {
        lappend sinks $load
      } elseif {[regexp {^(BUF|ICG)} $master] && [regexp {/(A|CLK)$} [get_full_name $load]]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend nets [get_nets -quiet -of_objects $output]
        }
      }
    }
  }
  return $sinks
}

proc group_mean {gate corner} {
  set total 0.0
  set count 0
  foreach pin [lsort -unique [group_sinks $gate]] {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time]} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 995 "No register arrival behind $gate."
  }
  return [expr {$total / $count}]
}

estimate_parasitics -placement
set group_means {}
foreach name $::group_gates {
  lappend group_means [group_mean $name slow]
}
set latest_group [tcl::mathfunc::max {*}$group_means]
foreach name $::group_gates mean $group_means group {0 1 2 3} {
  set count [expr {int(round(($latest_group - $mean) / [dict get $step_delay slow]))}]
  set loads {}
  foreach iterm [[[[$block findInst $name] findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$count > 0} {
    string_ahead $loads group_trim_$group $count
  }
  utl::info FLW 996 [format "Group %d registers %.1f ps before the latest group at SS: %d buffers." \
    $group [expr {$latest_group - $mean}] $count]
}
detailed_placement

# ----------------------------------------------------------------------------
# Top delay string
# ----------------------------------------------------------------------------

# The top's registers need the partitions' trunk and insertion delay ahead
# of their own tree. It is one string between the root mux and the four
# group gates, common to every register of the top in every mode, so no
# path between groups pays derate on it.
proc clock_balance {corner} {
  set total 0.0
  foreach partition {0 1 2 3} {
    set total [expr {$total + [partition_arrival $partition $corner]}]
  }
  return [expr {$total / 4 - [mean_clock_arrival clk_core $corner]}]
}

foreach name $::group_gates {
  unset_dont_touch [get_cells $name]
}
set group_pins [lmap name $::group_gates {string cat $name/CLK}]
lassign [[$block findInst [lindex $::group_gates 0]] getLocation] string_x string_y
set string_location [list [expr {double($string_x) / $dbu}] [expr {double($string_y) / $dbu - 1.0}]]
# A trunk is partly wire, whose delay does not scale between the corners as
# a buffer's does, so a string of buffers alone that matched it at SS left
# the partitions 23.6 ps late at FF. The string therefore starts with a copy
# of the latest partition's trunk, cell for cell and with the same wire
# between its stages, laid along a loop through the bend that starts and
# ends at the clock cluster. BUFx4 ahead of the gates make up the rest.
set latest_partition 0
foreach partition {1 2 3} {
  if {$arrival($partition) > $arrival($latest_partition)} {
    set latest_partition $partition
  }
}
set stages {}
for {set index 0} {[set inst [$block findInst partition_trunk_${latest_partition}_$index]] ne "NULL"} {incr index} {
  lassign [$inst getLocation] x y
  lappend stages [list [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set pin_box [[[$block findInst u_partition$latest_partition] findITerm clk] getBBox]
lappend stages [list pin [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu}]]
set lengths {}
for {set index 1} {$index < [llength $stages]} {incr index} {
  lassign [lindex $stages [expr {$index - 1}]] - x0 y0
  lassign [lindex $stages $index] - x1 y1
  lappend lengths [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}
set loop_length [tcl::mathop::+ {*}$lengths]

# The loop runs east, south, west and north again from the gates, within
# the bend's free rows between the response buffer and the recurrence
# macros.
set start_x [expr {double($string_x) / $dbu}]
set start_y [expr {double($string_y) / $dbu}]
set loop_depth [expr {min($start_y - 5.0, 95.0)}]
set loop_width [expr {max(10.0, $loop_length / 2 - $loop_depth)}]
set loop_width [expr {min($loop_width, 80.0)}]
proc loop_point {distance start_x start_y width depth} {
  set perimeter [expr {2 * ($width + $depth)}]
  set distance [expr {fmod($distance, $perimeter)}]
  if {$distance < $width} {
    return [list [expr {$start_x + $distance}] $start_y]
  }
  set distance [expr {$distance - $width}]
  if {$distance < $depth} {
    return [list [expr {$start_x + $width}] [expr {$start_y - $distance}]]
  }
  set distance [expr {$distance - $depth}]
  if {$distance < $width} {
    return [list [expr {$start_x + $width - $distance}] [expr {$start_y - $depth}]]
  }
  return [list $start_x [expr {$start_y - $depth + $distance - $width}]]
}
set points {}
set distance 0.0
foreach stage [lrange $stages 0 end-1] length [concat 0.0 [lrange $lengths 0 end-1]] {
  set distance [expr {$distance + $length}]
  lappend points [list [lindex $stage 0] [loop_point $distance $start_x $start_y $loop_width $loop_depth]]
}
set pins $group_pins
set copies {}
foreach point [lreverse $points] {
  lassign $point master location
  set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins $pins] -location $location \
                -buffer_name top_string -net_name top_string]
  lappend copies $buffer
  set pins [list "[get_full_name $buffer]/A"]
}
foreach buffer $copies {
  set_dont_touch $buffer
}
detailed_placement
utl::info FLW 989 [format "Top string starts with a copy of u_partition%d's trunk, %d cells along %.0f um of loop." \
  $latest_partition [llength $points] $loop_length]

# The first round stops short of the estimate, and later rounds take each
# buffer's delay from what the string already gives.
set total [llength $points]
set step [dict get $step_delay slow]
set first_needed ""
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set needed [clock_balance slow]
  if {$first_needed eq ""} {
    set first_needed $needed
    set count [expr {int(0.8 * $needed / $step)}]
  } else {
    set step [expr {($first_needed - $needed) / ($total - [llength $points])}]
    set count [expr {int(round($needed / $step))}]
  }
  utl::info FLW 988 [format "Partitions later than the top's registers by %.1f ps at SS and %.1f at FF: %d buffers added." \
    $needed [clock_balance fast] [expr {max($count, 0)}]]
  if {$count <= 0} {
    break
  }
  incr total [string_ahead $group_pins top_string $count $string_location]
}
foreach name $::group_gates {
  set_dont_touch [get_cells $name]
}
utl::info FLW 984 "Top delay string of $total SLVT cells ahead of the four group gates."
detailed_placement

# ----------------------------------------------------------------------------
# Register port mux
# ----------------------------------------------------------------------------

# In the scan modes the register port's registers take clk_test through
# their own phase-3 gate and mux, beside the root. They must see group 3's
# edge, which comes through the root mux, the string, a group gate and the
# top's tree. clk_test is stopped in func, so the difference is measured on
# the functional clocks: the top's registers on clk_core against the
# register port's on clk_reg, whose path from the mux on is the same, less
# one gate.
# The string is of buffers alone, while the root's path holds the trunk's
# copy with its wire, so the count is the one that leaves the smaller miss
# at the worse of SS and FF. Sized at SS alone, it left the register port
# early at FF and its outputs 6.7 ps short of hold in shift.
estimate_parasitics -placement
set needed [dict create]
foreach corner {slow fast} {
  set gate_delay [expr {[pin_arrival [lindex $::group_gates 3]/GCLK $corner] \
                        - [pin_arrival [lindex $::group_gates 3]/CLK $corner]}]
  dict set needed $corner [expr {[mean_clock_arrival clk_core $corner] - [mean_clock_arrival clk_reg $corner] - $gate_delay}]
}
set count 0
set best ""
for {set trial 0} {$trial <= 40} {incr trial} {
  set miss 0.0
  foreach corner {slow fast} {
    set miss [expr {max($miss, abs([dict get $needed $corner] - $trial * [dict get $step_delay $corner]))}]
  }
  if {$best eq "" || $miss < $best} {
    set best $miss
    set count $trial
  }
}
set needed [dict get $needed slow]
unset_dont_touch [get_cells $::register_mux]
string_ahead [lmap pin_name $::register_mux_shift_pins {string cat $::register_mux/$pin_name}] register_delay $count
set_dont_touch [get_cells $::register_mux]
utl::info FLW 992 [format "Register port %.1f ps ahead of the top's registers at SS in the scan modes: %d buffers." $needed $count]
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Buffer macros beside the nearest leaf
# ----------------------------------------------------------------------------

# A macro that joined a leaf net would overload its buffer. Each macro gets
# a copy of the nearest leaf buffer instead, driven from the same net, so
# that it is clocked at the leaf level with a net of its own.
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set start_net [$block findNet $net_name]
  if {$start_net eq "NULL"} {
    utl::error FLW 980 "Clock net $net_name of $inst_name is gone after the tree."
  }
  set box [[$inst findITerm wclk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set best_net "NULL"
  set best_distance 0
  foreach leaf [register_leaf_nets $start_net] {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_net eq "NULL" || $distance < $best_distance} {
      set best_net $net
      set best_distance $distance
    }
  }
  if {$best_net eq "NULL"} {
    utl::error FLW 981 "No register leaf found behind $net_name for $inst_name."
  }

  set leaf_buffer [[$best_net getFirstOutput] getInst]
  set parent_net "NULL"
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set parent_net [$iterm getNet]
    }
  }
  set master [$leaf_buffer getMaster]
  set buffer [odb::dbInst_create $block $master macro_clock_buffer_$index]
  set macro_net [odb::dbNet_create $block macro_clock_$index]
  $macro_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $macro_net
    }
  }
  [$inst findITerm wclk] connect $macro_net
  [$inst findITerm rclk] connect $macro_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 982 [format "%s clocked by %s beside %s (%s), %.1f um from the leaf." $inst_name \
    [$buffer getName] [$leaf_buffer getName] [$master getName] [expr {double($best_distance) / $dbu}]]
  incr index
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, which
# the constraints find once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Clock structure kept
# ----------------------------------------------------------------------------

# The trunks, trims and strings were sized against each other, so no repair
# may resize or buffer them, nor the nets of the root mux and phase gates.
set kept_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(partition_trunk|partition_trim|group_trim|top_string|register_delay)} $name]
      && $name ni [concat [list $::root_mux $::register_gate] $::partition_gates $::group_gates]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
      $net setDoNotTouch 1
      lappend kept_nets [$net getName]
    }
  }
}
utl::info FLW 986 "Kept [llength [lsort -unique $kept_nets]] nets of the clock structure."

# ----------------------------------------------------------------------------
# Port buffer bands
# ----------------------------------------------------------------------------

# The band rows hold the port buffers and their taps, with no room for the
# hold buffers that repair would add on the fabric paths. Placed elsewhere,
# those drew every fabric wire along the band and overflowed it. The band
# nets are kept as they are, and only the band buffers' sizes may change, so
# a fabric path that misses hold stays in the report.
set band_nets {}
foreach inst [$block getInsts] {
  if {![string match *_band* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend band_nets [$net getName]
    }
  }
}
set band_nets [lsort -unique $band_nets]
foreach net $band_nets {
  set_dont_touch [get_nets $net]
}
utl::info FLW 985 "Kept [llength $band_nets] nets of the port buffer bands."

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
