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
# Partition core clock trunk
# ----------------------------------------------------------------------------

# The four clk_core pins get a tree of their own from the port buffer,
# balanced among themselves and without the partitions' insertion delay.
set port_buffer [$block findInst [dict get $::port_buffers clk_core]]
set core_net [[$port_buffer findITerm Y] getNet]
set trunk_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] \
                  partition_clock_root]
set trunk_net [odb::dbNet_create $block partition_clock]
$trunk_net setSigType CLOCK
[$trunk_root findITerm A] connect $core_net
[$trunk_root findITerm Y] connect $trunk_net
lassign [$port_buffer getLocation] x y
$trunk_root setLocation [expr {$x + 2 * $dbu}] $y
$trunk_root setPlacementStatus PLACED
foreach entry $::partition_clock_pins {
  lassign $entry inst_name pin_name
  if {$pin_name eq "clk_core"} {
    [[$block findInst $inst_name] findITerm clk_core] connect $trunk_net
  }
}
detailed_placement
clock_tree_synthesis -clk_nets partition_clock -no_insertion_delay -max_skew 10 \
  -no_gate_clones -apply_ndr none
set_dont_touch [get_cells partition_clock_root]

# ----------------------------------------------------------------------------
# Partition trims
# ----------------------------------------------------------------------------

# The trunk is balanced at SS only, and the two variants' insertion delays
# differ, so the partitions' registers still lie up to 35 ps apart at FF.
# Each partition but the latest gets a short string of buffers at its pin
# that brings it to the latest at both corners, never more than 3 ps past
# it at FF, where hold is decided.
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

# Delay of one BUFx4 in a string, SS and FF, RVT and SLVT. The strings are
# built in up to three rounds, each from the balance left by the last.
set step_delay [dict create rvt {slow 32.0 fast 17.0} slvt {slow 20.0 fast 13.0}]

proc delay_counts {needed step_delay {fast_over ""}} {
  set best ""
  for {set rvt 0} {$rvt <= 20} {incr rvt} {
    for {set slvt 0} {$slvt <= 20} {incr slvt} {
      set fast_delay [expr {$rvt * [dict get $step_delay rvt fast] + $slvt * [dict get $step_delay slvt fast]}]
      if {$fast_over ne "" && $rvt + $slvt > 0 && $fast_delay > [dict get $needed fast] + $fast_over} {
        continue
      }
      set error 0.0
      foreach corner {slow fast} {
        set rest [expr {[dict get $needed $corner] - $rvt * [dict get $step_delay rvt $corner] \
                        - $slvt * [dict get $step_delay slvt $corner]}]
        set error [expr {max($error, abs($rest))}]
      }
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $rvt $slvt]
      }
    }
  }
  return [lrange $best 1 2]
}

proc partition_arrival {partition corner} {
  set variable [expr {$corner eq "slow" ? "SLOW_LIB_FILES" : "FAST_LIB_FILES"}]
  set master [[[ord::get_db_block] findInst u_partition$partition] getMaster]
  set lib_file [lsearch -inline $::env($variable) *[$master getName]_$corner.lib]
  return [expr {[pin_arrival u_partition$partition/clk_core $corner] + [insertion_delay $lib_file]}]
}

estimate_parasitics -placement
set latest [dict create slow 0.0 fast 0.0]
foreach partition {0 1 2 3} {
  foreach corner {slow fast} {
    set arrival($partition,$corner) [partition_arrival $partition $corner]
    dict set latest $corner [expr {max([dict get $latest $corner], $arrival($partition,$corner))}]
  }
}
foreach partition {0 1 2 3} {
  set needed [dict create]
  foreach corner {slow fast} {
    dict set needed $corner [expr {[dict get $latest $corner] - $arrival($partition,$corner)}]
  }
  lassign [delay_counts $needed $step_delay 3.0] rvt_count slvt_count
  set pin u_partition$partition/clk_core
  set trims {}
  for {set index 0} {$index < $rvt_count + $slvt_count} {incr index} {
    set cell [expr {$index < $slvt_count ? "BUFx4_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_R"}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
                  -buffer_name partition_trim_$partition -net_name partition_trim_$partition]
    lappend trims $buffer
    set pin "[get_full_name $buffer]/A"
  }
  foreach buffer $trims {
    set_dont_touch $buffer
  }
  utl::info FLW 990 [format "u_partition%d %.1f ps at SS and %.1f at FF before the latest: %d RVT and %d SLVT buffers." \
    $partition [dict get $needed slow] [dict get $needed fast] $rvt_count $slvt_count]
}
detailed_placement

# ----------------------------------------------------------------------------
# Partition shift clock trunks
# ----------------------------------------------------------------------------

# Capture pulses every phase at once, so each partition's clk_shift pin must
# see the same delay as its clk_core pin. Its trunk copies the cells and
# places of the core trunk's branch, starting at the phase gate.
foreach partition {0 1 2 3} {
  set inst [$block findInst u_partition$partition]
  set net [[$inst findITerm clk_core] getNet]
  set stages {}
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {[$driver getName] eq "partition_clock_root"} {
      break
    }
    lassign [$driver getLocation] x y
    set stages [linsert $stages 0 [list [[$driver getMaster] getName] $x $y]]
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  set source [lindex $::shift_nets $partition]
  lassign [[[$source getFirstOutput] getInst] getLocation] x y
  set stages [linsert $stages 0 [list BUFx16f_ASAP7_75t_R [expr {$x + $dbu}] $y]]

  set current $source
  set index 0
  foreach stage $stages {
    lassign $stage master_name x y
    set name shift_trunk_${partition}_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set stage_net [odb::dbNet_create $block ${name}_clock]
    $stage_net setSigType CLOCK
    [$buffer findITerm A] connect $current
    [$buffer findITerm Y] connect $stage_net
    $buffer setLocation $x [expr {$y + $dbu}]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells $name]
    set current $stage_net
    incr index
  }
  [$inst findITerm clk_shift] connect $current
  utl::info FLW 983 "u_partition$partition/clk_shift trunk of $index cells."
}

# ----------------------------------------------------------------------------
# Delays ahead of the group muxes
# ----------------------------------------------------------------------------

# The partitions' registers sit behind their own insertion delay (about 400
# ps at SS and 215 at FF) and the trunk, so the top's registers need the same
# delay ahead of their tree, at both corners. It is put on the core clock
# ahead of every group mux, where it is common to all the top's registers,
# and on each shift phase ahead of its group mux for capture. The SLVT
# buffers scale less from SS to FF than the RVT ones, so the mix of the two
# is chosen from the arrivals measured at each corner.
proc clock_balance {} {
  set balance {}
  foreach corner {slow fast} {
    set variable [expr {$corner eq "slow" ? "SLOW_LIB_FILES" : "FAST_LIB_FILES"}]
    set total 0.0
    foreach partition {0 1 2 3} {
      set master [[[ord::get_db_block] findInst u_partition$partition] getMaster]
      set lib_file [lsearch -inline $::env($variable) *[$master getName]_$corner.lib]
      set total [expr {$total + [pin_arrival u_partition$partition/clk_core $corner] \
                               + [insertion_delay $lib_file]}]
    }
    dict set balance $corner [expr {$total / 4 - [mean_clock_arrival clk_core $corner]}]
  }
  return $balance
}

proc delay_ahead {net skip name rvt_count slvt_count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $skip} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  set buffers {}
  for {set index 0} {$index < $slvt_count + $rvt_count} {incr index} {
    set cell [expr {$index < $slvt_count ? "BUFx4_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_R"}]
    set location [list [expr {double($x) / $dbu + 1.0 + 0.5 * $index}] [expr {double($y) / $dbu - 1.0}]]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location $location \
                  -buffer_name $name -net_name $name]
    lappend buffers $buffer
    set loads [list "[get_full_name $buffer]/A"]
  }
  foreach buffer $buffers {
    set_dont_touch $buffer
  }
}

foreach mux $::group_muxes {
  unset_dont_touch [get_cells $mux]
}
set total_rvt 0
set total_slvt 0
for {set round 0} {$round < 3} {incr round} {
  set needed [clock_balance]
  lassign [delay_counts $needed $step_delay] rvt_count slvt_count
  utl::info FLW 988 [format "Partitions later than the top's registers by %.1f ps at SS and %.1f at FF: %d RVT and %d SLVT buffers added." \
    [dict get $needed slow] [dict get $needed fast] $rvt_count $slvt_count]
  if {$rvt_count + $slvt_count == 0} {
    break
  }
  delay_ahead $core_net {partition_clock_root} core_delay $rvt_count $slvt_count
  foreach group {0 1 2 3} {
    delay_ahead [lindex $::shift_nets $group] [list shift_trunk_${group}_0] shift_delay_$group \
      $rvt_count $slvt_count
  }
  incr total_rvt $rvt_count
  incr total_slvt $slvt_count
  estimate_parasitics -placement
}
foreach mux $::group_muxes {
  set_dont_touch [get_cells $mux]
}
utl::info FLW 984 "Delays of $total_rvt RVT and $total_slvt SLVT buffers ahead of each group mux."

# In the scan modes the register port's registers take shift phase 3
# through their own mux. The tree builder gave that mux's shift input a
# branch of its own, so it is moved onto the net of group 3's mux, and the
# difference between the two muxes and trees below them, measured on the
# functional clocks, is put ahead of it. Capture and shift then see both
# domains on one edge.
set group_mux [lindex $::group_muxes 3]
set register_mux [lindex $::group_muxes 4]
set shift_net [[[$block findInst $group_mux] findITerm [lindex $::group3_shift_pins 0]] getNet]
unset_dont_touch [get_cells $register_mux]
set old_nets {}
foreach pin_name $::register_mux_shift_pins {
  set iterm [[$block findInst $register_mux] findITerm $pin_name]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect $shift_net
}

# Tree buffers left with no load are taken out, back to the shared net
foreach net [lsort -unique $old_nets] {
  while {$net ne $shift_net && [llength [$net getITerms]] == 1} {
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
estimate_parasitics -placement
set needed [dict create]
foreach corner {slow fast} {
  set core_tree [expr {[mean_clock_arrival clk_core $corner] \
                       - [pin_arrival $group_mux/[lindex $::group3_core_pins 0] $corner]}]
  set register_tree [expr {[mean_clock_arrival clk_reg $corner] \
                           - [pin_arrival $register_mux/[lindex $::register_mux_clock_pins 0] $corner clk_reg]}]
  dict set needed $corner [expr {$core_tree - $register_tree}]
}
lassign [delay_counts $needed $step_delay 3.0] rvt_count slvt_count
set loads {}
foreach pin_name $::register_mux_shift_pins {
  lappend loads "$register_mux/$pin_name"
}
set buffers {}
for {set index 0} {$index < $rvt_count + $slvt_count} {incr index} {
  set cell [expr {$index < $slvt_count ? "BUFx4_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_R"}]
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] \
                -buffer_name register_delay -net_name register_delay]
  lappend buffers $buffer
  set loads [list "[get_full_name $buffer]/A"]
}
foreach buffer $buffers {
  set_dont_touch $buffer
}
set_dont_touch [get_cells $register_mux]
utl::info FLW 992 [format "Register tree %.1f ps at SS and %.1f at FF shallower than the core's: %d RVT and %d SLVT buffers." \
  [dict get $needed slow] [dict get $needed fast] $rvt_count $slvt_count]
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Shift trunk balance
# ----------------------------------------------------------------------------

# Capture pulses every phase at once, so each partition's clk_shift pin must
# lead its group mux's shift input by what its clk_core pin leads the mux's
# core input. The copied trunks start at the phase gates and come out up to
# 30 ps later at FF. Where a partition's shift pin is late, every group mux's
# shift input is delayed to match, and each partition whose shift pin is
# then early gets a trim at that pin.
estimate_parasitics -placement
proc shift_lag {partition corner} {
  set mux [lindex $::group_muxes $partition]
  set core_lead [expr {[pin_arrival u_partition$partition/clk_core $corner] \
                       - [pin_arrival $mux/[lindex $::group_core_pins $partition 0] $corner]}]
  set shift_lead [expr {[pin_arrival u_partition$partition/clk_shift $corner clk_test] \
                        - [pin_arrival $mux/[lindex $::group_shift_pins $partition 0] $corner clk_test]}]
  return [expr {$shift_lead - $core_lead}]
}

proc delay_pins {pins name rvt_count slvt_count} {
  set buffers {}
  for {set index 0} {$index < $rvt_count + $slvt_count} {incr index} {
    set cell [expr {$index < $slvt_count ? "BUFx4_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_R"}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
                  -buffer_name $name -net_name $name]
    lappend buffers $buffer
    set pins [list "[get_full_name $buffer]/A"]
  }
  foreach buffer $buffers {
    set_dont_touch $buffer
  }
}

set latest [dict create slow 0.0 fast 0.0]
foreach partition {0 1 2 3} {
  foreach corner {slow fast} {
    dict set latest $corner [expr {max([dict get $latest $corner], [shift_lag $partition $corner])}]
  }
}
lassign [delay_counts $latest $step_delay 3.0] rvt_count slvt_count
if {$rvt_count + $slvt_count > 0} {
  foreach mux $::group_muxes {
    unset_dont_touch [get_cells $mux]
  }
  foreach group {0 1 2 3} {
    set pins {}
    foreach pin_name [lindex $::group_shift_pins $group] {
      lappend pins "[lindex $::group_muxes $group]/$pin_name"
    }
    delay_pins $pins shift_balance_$group $rvt_count $slvt_count
  }
  set pins {}
  foreach pin_name $::register_mux_shift_pins {
    lappend pins "[lindex $::group_muxes 4]/$pin_name"
  }
  delay_pins $pins shift_balance_register $rvt_count $slvt_count
  foreach mux $::group_muxes {
    set_dont_touch [get_cells $mux]
  }
  estimate_parasitics -placement
}
utl::info FLW 993 [format "Shift pins up to %.1f ps late at SS and %.1f at FF: %d RVT and %d SLVT buffers ahead of every group mux's shift input." \
  [dict get $latest slow] [dict get $latest fast] $rvt_count $slvt_count]
foreach partition {0 1 2 3} {
  set needed [dict create]
  foreach corner {slow fast} {
    dict set needed $corner [expr {-[shift_lag $partition $corner]}]
  }
  lassign [delay_counts $needed $step_delay 3.0] rvt_count slvt_count
  delay_pins [list u_partition$partition/clk_shift] shift_trim_$partition $rvt_count $slvt_count
  utl::info FLW 994 [format "u_partition%d/clk_shift %.1f ps early at SS and %.1f at FF: %d RVT and %d SLVT buffers." \
    $partition [dict get $needed slow] [dict get $needed fast] $rvt_count $slvt_count]
}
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

# The test clock was only there for the tree builder. The port budgets count
# from the mean clock arrival at the registers, which the constraints find
# once the tree exists.
delete_clock [get_clocks clk_test]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Scan-mode clock nets
# ----------------------------------------------------------------------------

# The functional constraints stop clk_test, so the repairs take the shift
# trunks, trims and delay strings for data nets. Left free, they put two
# wire-length buffers on u_partition3's shift trunk, which clocked that
# partition 150 ps after the others in capture. These nets are kept.
set scan_clock_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(shift_trunk|shift_trim|shift_delay|shift_balance|register_delay|core_delay|partition_trim)} $name]
      && !([string match u_phase_gen.* $name] && [[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R")} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
      $net setDoNotTouch 1
      lappend scan_clock_nets [$net getName]
    }
  }
}
utl::info FLW 986 "Kept [llength [lsort -unique $scan_clock_nets]] nets of the scan-mode clock."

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
