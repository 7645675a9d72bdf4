# ============================================================================
# clock_prepare.tcl: clock root, phase gates and macro pins before CTS
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock wire estimate
# ----------------------------------------------------------------------------

set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clock port buffers
# ----------------------------------------------------------------------------

# The stock port buffering leaves clock inputs alone. Each clock port gets a
# buffer at its pin, of the clock family, kept through the tree so that the
# tree builder does not take it for its own and remove it.
set dbu [$block getDbUnitsPerMicron]
set ::port_buffers [dict create]
foreach port {clk_core clk_reg clk_test} {
  set box [[$block findBTerm $port] getBBox]
  set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                     [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets $port] \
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
# Clock root
# ----------------------------------------------------------------------------

# The root mux is the one cell that reads both the clk_core and the clk_test
# port buffers. Everything behind it is shared by every mode.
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

proc output_net {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set core_net [[[$block findInst [dict get $::port_buffers clk_core]] findITerm Y] getNet]
set test_net [[[$block findInst [dict get $::port_buffers clk_test]] findITerm Y] getNet]
set reg_net  [[[$block findInst [dict get $::port_buffers clk_reg]] findITerm Y] getNet]
set cells [cells_reading $core_net $test_net]
if {[llength $cells] != 1} {
  utl::error FLW 975 "Expected one root mux on clk_core and clk_test, found [llength $cells]."
}
set ::root_mux [lindex $cells 0]
set ::root_net [output_net $::root_mux]

# Every cell of the clock network is of one SLVT family, so that every
# clock path of the block scales alike between SS and FF.
proc clock_family {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} {
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  }
}
clock_family [$block findInst $::root_mux]
set_dont_touch [get_cells $::root_mux]

# ----------------------------------------------------------------------------
# Phase gates
# ----------------------------------------------------------------------------

# The eight phase gates, the root mux and the phase counter form one cluster
# at the bend, beside the clock pins. Every clock gate of the top becomes an
# ICGx3 of SLVT, as in the partitions.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

set ::partition_gates {}
set ::group_gates {}
foreach phase {0 1 2 3} {
  foreach kind {partition group} {
    set inst [$block findInst "u_phase_gen.gen_phase\\\[$phase\\\].u_${kind}_gate.u_icg"]
    if {$inst eq "NULL"} {
      utl::error FLW 976 "No $kind phase gate for phase $phase."
    }
    lappend ::${kind}_gates [$inst getName]
  }
}

set box [[$block findBTerm clk_core] getBBox]
set root_x [expr {[$box xMax] + 8 * $dbu}]
set root_y [expr {([$box yMin] + [$box yMax]) / 2}]
set cluster [list $::root_mux {*}$::partition_gates {*}$::group_gates]
foreach inst [$block getInsts] {
  if {[string match u_phase_gen.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend cluster [$inst getName]
  }
}
set index 0
foreach name [lsort -unique $cluster] {
  set inst [$block findInst $name]
  $inst setLocation [expr {$root_x + ($index % 4) * 2 * $dbu}] [expr {$root_y + ($index / 4) * $dbu}]
  $inst setPlacementStatus PLACED
  incr index
}
detailed_placement
foreach name [concat $::partition_gates $::group_gates] {
  set_dont_touch [get_cells $name]
}
utl::info FLW 978 "Root mux $::root_mux and [llength $cluster] cells of the clock root placed at the bend."

# ----------------------------------------------------------------------------
# Register port mux
# ----------------------------------------------------------------------------

# The register port's registers take clk_reg in func and, in the scan modes,
# clk_test through a phase-3 gate of their own, through a mux of their own.
set register_gate [$block findInst "u_phase_gen.u_register_gate.u_icg"]
if {$register_gate eq "NULL"} {
  utl::error FLW 980 "No phase gate for the register port."
}
set ::register_gate [$register_gate getName]
set register_test_net [output_net $::register_gate]
set cells [cells_reading $register_test_net $reg_net]
if {[llength $cells] != 1} {
  utl::error FLW 977 "Expected one clock mux for the register port, found [llength $cells]."
}
set ::register_mux [lindex $cells 0]
proc pins_on {inst_name net} {
  set pins {}
  foreach iterm [[[ord::get_db_block] findInst $inst_name] getITerms] {
    if {[$iterm getNet] eq $net} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  return $pins
}
set ::register_mux_shift_pins [pins_on $::register_mux $register_test_net]
set ::register_mux_clock_pins [pins_on $::register_mux $reg_net]
clock_family [$block findInst $::register_mux]
set_dont_touch [get_cells $::register_mux]

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# The partitions' clock pins leave their nets here. After the tree each gets
# a trunk of its own from its phase gate, so that the tree builder does not
# stretch the top's tree to the partitions' insertion delay.
set ::partition_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match vpi_partition_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL"} {
    utl::error FLW 979 "[$inst getName]/clk has no net."
  }
  lappend ::partition_clock_pins [$inst getName]
  $pin disconnect
}
