# ============================================================================
# chain_report.tcl: top chains traced by phase group
# ============================================================================

source [file join [file dirname [info script]] scan_groups.tcl]

read_db $::env(RESULTS_DIR)/$::env(CHAIN_ODB)
set block [ord::get_db_block]
set first_chain $::env(SCAN_FIRST_CHAIN)
set chain_count $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

# A flop's output also feeds functional logic, so the next link is searched
# through buffers and inverters only. An SI pin or a lockup latch's D pin is
# driven by nothing but the chain.
proc chain_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc is_lockup {master} {
  return [expr {[string match DHL* $master] || [string match DLL* $master]}]
}

proc chain_next {net out_name} {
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
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
          return [list flop $inst]
        }
        if {[is_lockup $master] && $pin eq "D"} {
          return [list latch $inst]
        }
        if {[string match *BUF* $master] || [string match HB* $master] || [string match *INV* $master]} {
          set output [chain_output_net $inst]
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

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set faults {}
foreach group {0 1 2 3} {
  set group_chains($group) {}
}
set lengths {}
set latch_total 0

for {set k 0} {$k < $chain_count} {incr k} {
  set port [expr {$first_chain + $k}]
  set in_port [$block findBTerm "scan_in\[$port\]"]
  if {$in_port eq "NULL"} {
    lappend faults "chain $port: no port scan_in\[$port\]"
    lappend lengths [list $port 0 open]
    continue
  }
  set out_name "scan_out\[$port\]"
  set net [$in_port getNet]
  set flops 0
  set ended open
  set first_group -1
  set last_group -1
  set pending {}
  set latches {}
  foreach group {0 1 2 3} {
    set in_group($group) 0
  }

  while {$net ne "NULL" && $flops < 100000} {
    lassign [chain_next $net $out_name] kind object
    if {$kind eq "port"} {
      set ended closed
      break
    }
    if {$kind eq "latch"} {
      set clock [scan_inst_group $object]
      lappend pending [list [$object getName] [[$object getMaster] getName] [lindex $clock 0]]
      set net [chain_output_net $object]
      continue
    }
    if {$kind ne "flop"} {
      break
    }

    set found [scan_inst_group $object]
    if {$found eq {}} {
      lappend faults "chain $port: [$object getName] reaches no phase gate"
      break
    }
    set group [lindex $found 0]
    incr in_group($group)
    incr flops

    # Each latch must be the one that Auger-VPI specification, section 5.3,
    # derives for the crossing it stands in.
    if {$last_group >= 0 && $group != $last_group && [llength $pending] == 0} {
      lappend faults "chain $port: no lockup latch from phase group $last_group to $group"
    }
    foreach latch $pending {
      lassign $latch name master clock_group
      if {$last_group < 0 || $group == $last_group} {
        lappend faults "chain $port: $name stands where the chain stays on one phase"
      } elseif {$group > $last_group && !([string match DHL* $master] && $clock_group == $group)} {
        lappend faults "chain $port: $name ($master on group $clock_group) from $last_group to $group wants DHLx1 on group $group"
      } elseif {$group < $last_group && !([string match DLL* $master] && $clock_group == $last_group)} {
        lappend faults "chain $port: $name ($master on group $clock_group) from $last_group to $group wants DLLx1 on group $last_group"
      }
      lappend latches "$master $name ($last_group to $group)"
    }
    set pending {}
    if {$first_group < 0} {
      set first_group $group
    }
    set last_group $group
    set net [chain_output_net $object]
  }

  if {$ended ne "closed"} {
    lappend faults "chain $port: open after $flops flops"
  }
  if {[llength $pending] > 0} {
    lappend faults "chain $port: lockup latch after the last flop"
  }
  incr latch_total [llength $latches]
  set groups {}
  foreach group {0 1 2 3} {
    if {$in_group($group) > 0} {
      lappend groups $group
    }
  }
  foreach group $groups {
    lappend group_chains($group) [list $port "$first_group/$last_group" $flops $in_group($group) $latches]
  }
  lappend lengths [list $port $flops $ended]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# scan_chains.txt keeps the partitions' form, one 'chain flops state' line
# each, for the netlist shift simulation and the floorplan check.
set report [open $::env(EXPORT_CHAINS) w]
foreach line $lengths {
  puts $report [join $line " "]
}
close $report

set flop_counts [lmap line $lengths {lindex $line 1}]
set report [open $::env(EXPORT_GROUPS) w]
puts $report "Top scan chains by shift phase group"
puts $report ""
puts $report "The phases are those of each chain's first and last flop, against which"
puts $report "its scan_in and scan_out are timed in shift mode."
puts $report ""
puts $report [format "%-6s %-6s %-6s %-8s %-7s %-9s %s" group flops chain phases length in_group "lockup latches"]
foreach group {0 1 2 3} {
  set group_flops 0
  foreach entry $group_chains($group) {
    incr group_flops [lindex $entry 3]
  }
  set label [format "%-6s %-6s" $group $group_flops]
  foreach entry $group_chains($group) {
    lassign $entry port phases flops count latches
    set latch_text [expr {[llength $latches] > 0 ? [join $latches ", "] : "none"}]
    puts $report [format "%-13s %-6s %-8s %-7s %-9s %s" $label $port $phases $flops $count $latch_text]
    set label ""
  }
}
puts $report ""
puts $report [format "%d chains, %d flops, %d to %d flops a chain, spread %d, %d lockup latches" \
  $chain_count [tcl::mathop::+ {*}$flop_counts] [tcl::mathfunc::min {*}$flop_counts] \
  [tcl::mathfunc::max {*}$flop_counts] \
  [expr {[tcl::mathfunc::max {*}$flop_counts] - [tcl::mathfunc::min {*}$flop_counts]}] $latch_total]
foreach fault $faults {
  puts $report "FAULT $fault"
}
close $report

if {[llength $faults] > 0} {
  utl::error FLW 1040 "[llength $faults] faults in the top's scan chains, first: [lindex $faults 0]."
}
utl::info FLW 1041 "Traced $chain_count top chains with $latch_total lockup latches."
