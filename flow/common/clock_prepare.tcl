# ============================================================================
# clock_prepare.tcl: clock mux, port buffers and bank pins before CTS
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock wire estimate
# ----------------------------------------------------------------------------

# The platform prices clock wires at about 51 ohm/um, while the tree is
# routed on M4 to M6 and its trunks mostly on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clock mux
# ----------------------------------------------------------------------------

# The test_mode mux is the one cell that both clock ports drive. It must stay
# a single cell, so that both modes use the same tree behind it.
set core_net [[$block findBTerm clk_core] getNet]
set shift_net [[$block findBTerm clk_shift] getNet]
set mux_cells {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  foreach other [$shift_net getITerms] {
    if {[$other getInst] eq $inst} {
      lappend mux_cells [$inst getName]
    }
  }
}
set mux_cells [lsort -unique $mux_cells]
if {[llength $mux_cells] != 1} {
  utl::error FLW 940 "Expected one clock mux on clk_core and clk_shift, found [llength $mux_cells]."
}
set_dont_touch [get_cells [lindex $mux_cells 0]]
utl::info FLW 941 "Clock mux [lindex $mux_cells 0] kept as one cell."

# ----------------------------------------------------------------------------
# Clock port buffers
# ----------------------------------------------------------------------------

# The stock port buffering leaves clock inputs alone, so each clock port gets
# a buffer of its own at the pin. It is kept through the tree, which would
# otherwise take it for part of its own work and remove it.
foreach port {clk_core clk_shift} {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / [$block getDbUnitsPerMicron]}] \
                     [expr {double([$box yMin] + [$box yMax]) / 2 / [$block getDbUnitsPerMicron]}]]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets $port] \
                -location $location -buffer_name ${port}_port -net_name ${port}_buffered]
  set_dont_touch $buffer
  utl::info FLW 945 "Clock port $port buffered by [get_full_name $buffer]."
}

# ----------------------------------------------------------------------------
# Bank clock pins
# ----------------------------------------------------------------------------

# The tree builder would give the banks a macro tree of their own, clocked
# well ahead of the registers, which costs hold buffers on every bank input.
# Their clock pins leave the net here and join a leaf of the register tree
# once it is built.
set ::bank_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 942 "Bank [$inst getName] has no clock net."
  }
  lappend ::bank_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
if {[llength $::bank_clock_pins] != 2} {
  utl::error FLW 943 "Expected two bank clock pins, found [llength $::bank_clock_pins]."
}
foreach entry $::bank_clock_pins {
  utl::info FLW 944 "Clock pin of [lindex $entry 0] taken off [lindex $entry 1]."
}
