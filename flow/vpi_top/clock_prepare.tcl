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
foreach port {clk_core clk_reg clk_test} {
  set box [[$block findBTerm $port] getBBox]
  set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                     [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets $port] \
                -location $location -buffer_name ${port}_port -net_name ${port}_buffered]
  set_dont_touch $buffer
  utl::info FLW 970 "Clock port $port buffered by [get_full_name $buffer]."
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
