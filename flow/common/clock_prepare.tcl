# ============================================================================
# clock_prepare.tcl: clock port, gates and bank pins before CTS
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock wire estimate
# ----------------------------------------------------------------------------

# The platform prices clock wires at about 51 ohm/um, while the tree is
# routed on M4 to M6 and its trunks mostly on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clock port buffer
# ----------------------------------------------------------------------------

# The stock port buffering leaves clock inputs alone, so the clock port gets
# a buffer of its own at the pin. It is kept through the tree, which would
# otherwise take it for part of its own work and remove it. It is of the
# clock tree's family (specification, section on the clock structure).
set bterm [$block findBTerm clk]
set box [$bterm getBBox]
set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / [$block getDbUnitsPerMicron]}] \
                   [expr {double([$box yMin] + [$box yMax]) / 2 / [$block getDbUnitsPerMicron]}]]
set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets clk] \
              -location $location -buffer_name clk_port -net_name clk_buffered]
set_dont_touch $buffer
utl::info FLW 945 "Clock port clk buffered by [get_full_name $buffer]."

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Every cell of the clock network is SLVT, so that the partition's insertion
# scales between SS and FF as the top's trunks and strings do. The gates are
# the RTL's ICGx1 of RVT. They become ICGx3 of SLVT, which drive the first
# level of their subtree directly, and each is placed at the centre of the
# registers that it clocks, so that its subtree spans those registers alone.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  $inst swapMaster $gate_master
  set net [[$inst findITerm GCLK] getNet]
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      incr count
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  }
  incr gates
}
detailed_placement
utl::info FLW 946 "$gates clock gates made ICGx3_ASAP7_75t_SL and placed among their registers."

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
