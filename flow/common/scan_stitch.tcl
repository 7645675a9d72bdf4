# ============================================================================
# scan_stitch.tcl: scan chains by location after a first placement
# ============================================================================

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# First global placement
# ----------------------------------------------------------------------------

# The stage places nothing itself once every pin is placed, so the chains
# are drawn from a placement of their own.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# ----------------------------------------------------------------------------
# Scan flip-flops by place
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 930 "Only $flop_count scan flip-flops for $chain_count chains."
}

# Chain k takes the k-th vertical slab of equal count, west to east, as the
# scan pins run along the south edge in that order. It runs north through
# the west half of its slab and back south through the east half, so that
# both ends lie near the pins.
set by_x [lsort -integer -index 1 $flops]
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set first [expr {$k * $flop_count / $chain_count}]
  set last [expr {($k + 1) * $flop_count / $chain_count - 1}]
  set slab [lrange $by_x $first $last]
  set half [expr {[llength $slab] / 2}]
  set up [lsort -integer -increasing -index 2 [lrange $slab 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $slab $half end]]
  set chain {}
  foreach flop [concat $up $down] {
    lappend chain [lindex $flop 0]
  }

  # The crossing check fails a chain that ends on a synchronizer's first
  # stage, so such a flop is moved to the head of the chain.
  set moves 0
  while {[string match *first_stage* [[lindex $chain end] getName]]} {
    if {[incr moves] > [llength $chain]} {
      utl::error FLW 933 "Chain $k holds synchronizer first stages alone."
    }
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
  }
  lappend chains $chain
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 931 "No port $name."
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

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set enable_net [port_net $block scan_enable]
set old_nets {}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set previous_net [port_net $block "scan_in\[$k\]"]
  foreach inst $chain {
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $block $inst]
  }

  set out_port [$block findBTerm "scan_out\[$k\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    lappend old_nets $old_net
  }
  $out_port connect $previous_net
  utl::info FLW 932 "Chain $k: [llength $chain] flip-flops."
}

# The RTL ties the scan outputs low; those tie cells now drive nothing.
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
