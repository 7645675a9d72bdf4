# ============================================================================
# scan_stitch.tcl: top chains by phase group and location
# ============================================================================

source [file join [file dirname [info script]] scan_groups.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set first_chain $::env(SCAN_FIRST_CHAIN)
set chain_count $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# First global placement
# ----------------------------------------------------------------------------

# Every pin is placed by now, so the stage places nothing itself and the
# chains are drawn from a placement of their own.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# ----------------------------------------------------------------------------
# Scan flip-flops by phase group
# ----------------------------------------------------------------------------

foreach group {0 1 2 3} {
  set group_flops($group) {}
}
set ungrouped {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set found [scan_inst_group $inst]
  if {$found eq {}} {
    lappend ungrouped [$inst getName]
    continue
  }
  lassign $found group clock_net
  set box [$inst getBBox]
  lappend group_flops($group) [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    $group $clock_net]
}
if {[llength $ungrouped] > 0} {
  utl::error FLW 1020 "[llength $ungrouped] scan flops reach no phase gate, first [lindex $ungrouped 0]."
}

set flop_count 0
foreach group {0 1 2 3} {
  incr flop_count [llength $group_flops($group)]
  utl::info FLW 1021 "Phase group $group: [llength $group_flops($group)] scan flops."
}
if {$flop_count < $chain_count} {
  utl::error FLW 1022 "Only $flop_count scan flops for $chain_count chains."
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Each group is cut into slabs of half a chain across its longer side, and
# the order runs up one slab and down the next, so that a chain covers
# about two neighbouring slabs wherever it starts.
set slab_size [expr {max(1, $flop_count / $chain_count / 2)}]
set sequence {}
foreach group {0 1 2 3} {
  set flops $group_flops($group)
  if {[llength $flops] == 0} {
    continue
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width >= $height} {
    lassign {1 2} across along
  } else {
    lassign {2 1} across along
  }

  set sorted [lsort -integer -index $across $flops]
  set slabs [expr {max(1, round(double([llength $sorted]) / $slab_size))}]
  for {set slab 0} {$slab < $slabs} {incr slab} {
    set first [expr {$slab * [llength $sorted] / $slabs}]
    set last [expr {($slab + 1) * [llength $sorted] / $slabs - 1}]
    set direction [expr {$slab % 2 == 0 ? "-increasing" : "-decreasing"}]
    lappend sequence {*}[lsort -integer $direction -index $along [lrange $sorted $first $last]]
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Whether a net carries the clk_reg port, through at most four cells of one
# input each. Hooks are sourced inside a procedure, hence the global cache.
proc scan_from_register_clock {net {depth 0}} {
  if {$net eq "NULL" || $depth > 4} {
    return 0
  }
  set key [$net getName]
  if {[info exists ::scan_register_cache($key)]} {
    return $::scan_register_cache($key)
  }
  set result 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "clk_reg"} {
      set result 1
    }
  }
  set driver [scan_net_driver $net]
  if {!$result && $driver ne "NULL"} {
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] == 1} {
      set result [scan_from_register_clock [lindex $inputs 0] [expr {$depth + 1}]]
    }
  }
  set ::scan_register_cache($key) $result
  return $result
}

# A chain may not end on a synchronizer's first stage, nor on a flop whose
# group clock mux takes clk_reg as its functional clock.
proc scan_unfit_end {block flop} {
  if {[string match *first_stage* [[lindex $flop 0] getName]]} {
    return 1
  }
  set driver [scan_net_driver [lindex $flop 4]]
  if {$driver eq "NULL"} {
    return 0
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [scan_from_register_clock [$iterm getNet]]} {
      return 1
    }
  }
  return 0
}

# The groups follow each other in phase order and the sequence is cut into
# equal parts, so a chain that straddles two groups crosses to a later
# phase.
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set first [expr {$k * $flop_count / $chain_count}]
  set last [expr {($k + 1) * $flop_count / $chain_count - 1}]
  set chain [lrange $sequence $first $last]

  # The crossing check fails a chain that ends on a synchronizer's first
  # stage, or on a register of the register port's clock, whose data then
  # reaches a scan output timed against clk_core in func with no qualifier
  # (u_cmd_crossing's command store at the end of chain 40 in run r11). The
  # last other flop of the same group is moved to the end.
  set tail [lindex $chain end]
  if {[scan_unfit_end $block $tail]} {
    set moved 0
    for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
      set flop [lindex $chain $index]
      if {[lindex $flop 3] == [lindex $tail 3] && ![scan_unfit_end $block $flop]} {
        set chain [concat [lreplace $chain $index $index] [list $flop]]
        set moved 1
        break
      }
    }
    if {!$moved} {
      utl::error FLW 1023 "Chain [expr {$first_chain + $k}] can only end on a synchronizer's first stage or a register port flop."
    }
  }
  lappend chains $chain
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 1024 "No port $name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

if {[$block findBTerm "scan_in\[[expr {$first_chain + $chain_count}]\]"] ne "NULL"} {
  utl::error FLW 1025 "The top has more scan ports than SCAN_CHAINS = $chain_count top chains."
}

# ----------------------------------------------------------------------------
# Lockup latches
# ----------------------------------------------------------------------------

# As Auger-VPI specification, section 5.3, derives, a crossing to a later
# phase takes a latch that is transparent while the destination's phase is
# high (DHLx1 on the destination's group clock), and a crossing to an
# earlier phase one that is transparent while the source's phase is low
# (DLLx1 on the source's). Both hang on the ungated group clock, so that
# the capture pulse opens them.
proc lockup_latch {block name source destination data_net} {
  lassign $source source_inst x y source_group source_clock
  lassign $destination destination_inst x y destination_group destination_clock
  if {$destination_group > $source_group} {
    set master_name DHLx1_ASAP7_75t_R
    set clock_net $destination_clock
  } else {
    set master_name DLLx1_ASAP7_75t_R
    set clock_net $source_clock
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1026 "No cell $master_name for the lockup latch $name."
  }
  set latch [odb::dbInst_create $block $master $name]
  set box [$destination_inst getBBox]
  $latch setLocation [$box xMin] [$box yMin]
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  set latch_net [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $latch_net
  utl::info FLW 1027 "$name: $master_name from phase group $source_group to $destination_group."
  return $latch_net
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set enable_net [port_net $block scan_enable]
set old_nets {}
set latch_count 0
for {set k 0} {$k < $chain_count} {incr k} {
  set port [expr {$first_chain + $k}]
  set chain [lindex $chains $k]
  set previous_net [port_net $block "scan_in\[$port\]"]
  set previous {}
  set crossings 0
  foreach flop $chain {
    set inst [lindex $flop 0]
    if {$previous ne {} && [lindex $previous 3] != [lindex $flop 3]} {
      set previous_net [lockup_latch $block "scan_lockup_${port}_$crossings" $previous $flop $previous_net]
      incr crossings
    }
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $block $inst]
    set previous $flop
  }
  incr latch_count $crossings

  set out_port [$block findBTerm "scan_out\[$port\]"]
  if {$out_port eq "NULL"} {
    utl::error FLW 1024 "No port scan_out\[$port\]."
  }
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    lappend old_nets $old_net
  }
  $out_port connect $previous_net
  set groups [lsort -unique -integer [lmap flop $chain {lindex $flop 3}]]
  utl::info FLW 1028 "Chain $port: [llength $chain] flops, phase groups $groups, $crossings lockup latches."
}

# The RTL ties the top chains' outputs low; those tie cells now drive nothing.
foreach net [lsort -unique $old_nets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

# The latches join the supply nets like every other cell.
if {$latch_count > 0} {
  global_connect
}
utl::info FLW 1029 "Stitched $chain_count top chains of $flop_count flops with $latch_count lockup latches."
