# ============================================================================
# scan_order.tcl: scan chains reordered by clock leaf
# ============================================================================

# The chains are stitched by location before the tree exists, so about four
# links in five join flops on different leaves, which the tree lets differ
# by up to its 40 ps of skew. Each chain keeps its flops and both ends, and
# its inner flops are regrouped by leaf net, the groups following the old
# order. A link inside a group sees almost no skew and needs no hold buffer.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

proc order_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The next flop of a chain is searched through buffers and inverters only,
# as an SI pin is driven by nothing but the chain.
proc order_next {net out_name} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
    set next_frontier {}
    foreach node $frontier {
      foreach bterm [$node getBTerms] {
        if {[$bterm getName] eq $out_name} {
          return [list port $bterm]
        }
      }
      foreach iterm [$node getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          set output [order_output_net $inst]
          if {$output ne "NULL"} {
            lappend next_frontier $output
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return [list none ""]
}

proc order_trace {block k} {
  set out_name "scan_out\[$k\]"
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set flops {}
  while {1} {
    lassign [order_next $net $out_name] kind object
    if {$kind eq "port"} {
      return $flops
    }
    if {$kind ne "flop" || [llength $flops] > 100000} {
      utl::error FLW 960 "Chain $k is open after [llength $flops] flops."
    }
    lappend flops $object
    set net [order_output_net $object]
  }
}

proc order_leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc order_leaf_changes {flops} {
  set changes 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[order_leaf [lindex $flops $index]] ne [order_leaf [lindex $flops [expr {$index - 1}]]]} {
      incr changes
    }
  }
  return $changes
}

# ----------------------------------------------------------------------------
# New order
# ----------------------------------------------------------------------------

# Groups are placed by the mean old position of their flops, and keep the
# old order inside.
proc order_by_leaf {flops} {
  set inner [lrange $flops 1 end-1]
  set members [dict create]
  set position 0
  foreach inst $inner {
    dict lappend members [order_leaf $inst] [list $position $inst]
    incr position
  }
  set groups {}
  dict for {leaf entries} $members {
    set sum 0
    foreach entry $entries {
      incr sum [lindex $entry 0]
    }
    lappend groups [list [expr {double($sum) / [llength $entries]}] $entries]
  }
  set order [list [lindex $flops 0]]
  foreach group [lsort -real -index 0 $groups] {
    foreach entry [lindex $group 1] {
      lappend order [lindex $entry 1]
    }
  }
  lappend order [lindex $flops end]
  return $order
}

# ----------------------------------------------------------------------------
# Restitching
# ----------------------------------------------------------------------------

# A net left without loads is removed with the buffers or inverters that
# only drove it, back to the flop output where the old link began.
proc order_prune {block net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      $driver disconnect
      odb::dbNet_destroy $net
      return
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

set chain_count $::env(SCAN_CHAINS)
set changes_before 0
set changes_after 0
for {set k 0} {$k < $chain_count} {incr k} {
  set flops [order_trace $block $k]
  if {[llength $flops] < 3} {
    continue
  }
  set order [order_by_leaf $flops]

  set old_nets {}
  for {set index 1} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    set wanted [order_output_net [lindex $order [expr {$index - 1}]]]
    set pin [$inst findITerm SI]
    set current [$pin getNet]
    if {$current ne $wanted} {
      $pin disconnect
      $pin connect $wanted
      lappend old_nets [$current getName]
    }
  }

  # A pruned net can take an earlier one of the list with it, so each is
  # looked up by name again.
  foreach name [lsort -unique $old_nets] {
    order_prune $block [$block findNet $name]
  }

  set traced [order_trace $block $k]
  if {$traced ne $order} {
    utl::error FLW 961 "Chain $k traces [llength $traced] flops after reordering, [llength $order] wanted."
  }
  set before [order_leaf_changes $flops]
  set after [order_leaf_changes $order]
  incr changes_before $before
  incr changes_after $after
  utl::info FLW 962 "Chain $k: [llength $order] flops, leaf changes $before before and $after after."
}
utl::info FLW 963 "Scan links between clock leaves: $changes_before before and $changes_after after."
