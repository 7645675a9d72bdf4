# ============================================================================
# scan_groups.tcl: shift phase group of a top register
# ============================================================================

# A register's phase group is the phase gate that reaches its group clock
# mux. The search runs back from the clock pin through unit clock gates,
# buffers and inverters to the mux, the one cell with a phase gate on an
# input. Names are read from the netlist, so nothing depends on how
# synthesis named the mux. Hooks are sourced inside a procedure, hence the
# global cache.
proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_phase_gate {inst} {
  if {[regexp {u_phase_gen\.gen_phase\\?\[([0-3])\\?\]} [$inst getName] -> group]} {
    return $group
  }
  if {[string match u_phase_gen.u_register_gate.* [$inst getName]]} {
    return 3
  }
  return -1
}

# Returns {group group_clock_net}, or {} where no phase gate is found
proc scan_clock_group {net {depth 0}} {
  if {$net eq "NULL" || $depth > 32} {
    return {}
  }
  set key [$net getName]
  if {[info exists ::scan_group_cache($key)]} {
    return $::scan_group_cache($key)
  }

  set result {}
  set driver [scan_net_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set group [scan_phase_gate $inst]
    if {$group >= 0} {
      set result [list $group $net]
    } elseif {[string match ICG* [$master getName]]} {
      set result [scan_clock_group [[$inst findITerm CLK] getNet] [expr {$depth + 1}]]
    } elseif {![$master isSequential]} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      foreach input $inputs {
        set input_driver [scan_net_driver $input]
        if {$input_driver ne "NULL" && [scan_phase_gate [$input_driver getInst]] >= 0} {
          set result [list [scan_phase_gate [$input_driver getInst]] $net]
        }
      }
      if {$result eq {} && [llength $inputs] == 1} {
        set result [scan_clock_group [lindex $inputs 0] [expr {$depth + 1}]]
      }
    }
  }
  set ::scan_group_cache($key) $result
  return $result
}

proc scan_inst_group {inst} {
  return [scan_clock_group [[$inst findITerm CLK] getNet]]
}
