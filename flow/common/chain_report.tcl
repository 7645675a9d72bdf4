# ============================================================================
# chain_report.tcl: trace each scan chain through the database
# ============================================================================

# Each chain is followed from scan_in[k] through the SI pin and output of
# every scan flop to scan_out[k]. A flop's output also feeds functional
# logic, so the next link is searched through buffers and inverters only:
# an SI pin is driven by nothing but the chain. A chain that does not reach
# its own output is reported open with the flops it passed.
proc chain_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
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
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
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

set block [ord::get_db_block]
set report [open $::env(EXPORT_CHAINS) w]
set k 0
while {[set in_port [$block findBTerm "scan_in\[$k\]"]] ne "NULL"} {
  set out_name "scan_out\[$k\]"
  set net [$in_port getNet]
  set flops 0
  set ended "open"
  while {$net ne "NULL" && $flops < 100000} {
    lassign [chain_next $net $out_name] kind object
    if {$kind eq "port"} {
      set ended "closed"
      break
    }
    if {$kind ne "flop"} {
      break
    }
    incr flops
    set net [chain_output_net $object]
  }
  puts $report "$k $flops $ended"
  incr k
}
close $report
