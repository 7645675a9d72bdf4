# ============================================================================
# clock_prepare.tcl: clock ports, test clock and macro pins before CTS
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock wire estimate
# ----------------------------------------------------------------------------

set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Test clock
# ----------------------------------------------------------------------------

# The functional constraints stop clk_test by case analysis, which would
# leave the phase generator and the four phase nets without a tree. The
# clock is defined here for the tree builder alone and removed again after
# the tree, when the constraints are read afresh.
unset_case_analysis [get_ports clk_test]
create_clock -name clk_test -period 1250 [get_ports clk_test]

# ----------------------------------------------------------------------------
# Clock port buffers
# ----------------------------------------------------------------------------

# The stock port buffering leaves clock inputs alone. Each clock port gets a
# buffer at its pin, kept through the tree so that the tree builder does not
# take it for its own and remove it.
set dbu [$block getDbUnitsPerMicron]
set ::port_buffers [dict create]
foreach port {clk_core clk_reg clk_test} {
  set box [[$block findBTerm $port] getBBox]
  set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                     [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets $port] \
                -location $location -buffer_name ${port}_port -net_name ${port}_buffered]
  set_dont_touch $buffer
  dict set ::port_buffers $port [get_full_name $buffer]
  utl::info FLW 970 "Clock port $port buffered by [get_full_name $buffer]."
}

# ----------------------------------------------------------------------------
# Other unbuffered inputs
# ----------------------------------------------------------------------------

# The stock port buffering has passed over rst_core_n, whose pin drives the
# reset synchronizers' asynchronous sets and the AXI4 handshake gates.
# Every input that still meets logic gets a buffer at its pin.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk_core clk_reg clk_test}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  if {![llength $loads]} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                     [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
                -location $location -buffer_name input_port -net_name input_port]
  utl::info FLW 971 "Input [$bterm getName] buffered by [get_full_name $buffer]."
}

# ----------------------------------------------------------------------------
# Buffer macro clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the six buffer macros on a macro tree of their
# own, clocked well ahead of the registers, which costs hold buffers on
# every macro input. Their clock pins leave the net here and are joined to
# the register tree beside them once it is built.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set net "NULL"
  foreach pin_name {wclk rclk} {
    set pin [$inst findITerm $pin_name]
    if {[$pin getNet] eq "NULL"} {
      utl::error FLW 971 "Buffer macro [$inst getName] has no net on $pin_name."
    }
    if {$net ne "NULL" && [[$pin getNet] getName] ne [$net getName]} {
      utl::error FLW 972 "Buffer macro [$inst getName] has different nets on wclk and rclk."
    }
    set net [$pin getNet]
    $pin disconnect
  }
  lappend ::macro_clock_pins [list [$inst getName] [$net getName]]
  utl::info FLW 973 "Clock pins of [$inst getName] taken off [$net getName]."
}
if {[llength $::macro_clock_pins] != 6} {
  utl::error FLW 974 "Expected six buffer macros, found [llength $::macro_clock_pins]."
}

# ----------------------------------------------------------------------------
# Group clock muxes
# ----------------------------------------------------------------------------

# Each phase group's registers sit behind a mux that takes the core clock,
# or the register clock, and the group's shift phase. The muxes are found
# by the two clocks that they read, and kept, so that the delays that match
# the partitions' insertion can be put behind them after the tree.
set ::shift_nets {}
foreach group {0 1 2 3} {
  set gate [$block findInst "u_phase_gen.gen_phase\\\[$group\\\].u_gate.u_icg"]
  if {$gate eq "NULL"} {
    utl::error FLW 975 "No phase gate for shift phase $group."
  }
  lappend ::shift_nets [[$gate findITerm GCLK] getNet]
}

proc cells_reading {net_a net_b} {
  set cells {}
  foreach iterm [$net_a getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] eq $net_b} {
        lappend cells [$inst getName]
      }
    }
  }
  return [lsort -unique $cells]
}

set core_net [[[$block findInst [dict get $::port_buffers clk_core]] findITerm Y] getNet]
set reg_net  [[[$block findInst [dict get $::port_buffers clk_reg]] findITerm Y] getNet]
set ::group_muxes {}
foreach group {0 1 2 3} {
  set cells [cells_reading [lindex $::shift_nets $group] $core_net]
  if {[llength $cells] != 1} {
    utl::error FLW 976 "Expected one clock mux for group $group, found [llength $cells]."
  }
  lappend ::group_muxes [lindex $cells 0]
}
set cells [cells_reading [lindex $::shift_nets 3] $reg_net]
if {[llength $cells] != 1} {
  utl::error FLW 977 "Expected one clock mux for the register port, found [llength $cells]."
}
lappend ::group_muxes [lindex $cells 0]

# Pins of the group 3 and register muxes by the clock that they take
proc pins_on {inst_name net} {
  set pins {}
  foreach iterm [[[ord::get_db_block] findInst $inst_name] getITerms] {
    if {[$iterm getNet] eq $net} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  return $pins
}
set ::group3_shift_pins        [pins_on [lindex $::group_muxes 3] [lindex $::shift_nets 3]]
set ::group3_core_pins         [pins_on [lindex $::group_muxes 3] $core_net]
set ::register_mux_shift_pins  [pins_on [lindex $::group_muxes 4] [lindex $::shift_nets 3]]
set ::register_mux_clock_pins  [pins_on [lindex $::group_muxes 4] $reg_net]
set ::group_shift_pins {}
set ::group_core_pins {}
foreach group {0 1 2 3} {
  lappend ::group_shift_pins [pins_on [lindex $::group_muxes $group] [lindex $::shift_nets $group]]
  lappend ::group_core_pins  [pins_on [lindex $::group_muxes $group] $core_net]
}
foreach mux $::group_muxes {
  set_dont_touch [get_cells $mux]
}
utl::info FLW 978 "Group clock muxes: $::group_muxes."

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# The partitions' clock pins leave their nets here. After the tree they get
# trunks of their own, so that the tree builder does not stretch the top's
# tree to the partitions' insertion delay at one corner only.
set ::partition_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match vpi_partition_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin_name {clk_core clk_shift} {
    set pin [$inst findITerm $pin_name]
    if {[$pin getNet] eq "NULL"} {
      utl::error FLW 979 "[$inst getName]/$pin_name has no net."
    }
    lappend ::partition_clock_pins [list [$inst getName] $pin_name]
    $pin disconnect
  }
}
