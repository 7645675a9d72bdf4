# ============================================================================
# clock_finish.tcl: banks onto the register tree, then timing repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Leaf nets of the register tree
# ----------------------------------------------------------------------------

# Walks from a net through the tree's buffers and returns the nets that
# clock flip-flops directly, each with the place of its driver. Only buffers
# are followed, so every net found carries the same clock as the start.
proc register_leaf_nets {start_net} {
  set leaves {}
  set pending [list $start_net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set clocks_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set clocks_flops 1
      } elseif {[regexp {^(BUF|HB)[^_]*_ASAP7} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$clocks_flops} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lassign [[$driver getInst] getLocation] x y
        lappend leaves [list $net $x $y]
      }
    }
  }
  return $leaves
}

# ----------------------------------------------------------------------------
# Banks beside the nearest leaf
# ----------------------------------------------------------------------------

# A bank that joins a leaf net overloads its buffer: the 14 registers on the
# first such leaf saw 153 ps of clock slew at the typical corner and arrived
# 92 ps after the mean. Each bank gets a copy of the nearest leaf buffer
# instead, driven from the same net, so it sits at the leaf level of the
# tree with a clock net of its own.
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach entry $::bank_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set start_net [$block findNet $net_name]
  if {$start_net eq "NULL"} {
    utl::error FLW 950 "Clock net $net_name of $inst_name is gone after the tree."
  }
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set best_net "NULL"
  set best_distance 0
  foreach leaf [register_leaf_nets $start_net] {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_net eq "NULL" || $distance < $best_distance} {
      set best_net $net
      set best_distance $distance
    }
  }
  if {$best_net eq "NULL"} {
    utl::error FLW 951 "No register leaf found behind $net_name for $inst_name."
  }

  set leaf_buffer [[$best_net getFirstOutput] getInst]
  set parent_net "NULL"
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set parent_net [$iterm getNet]
    }
  }
  set master [$leaf_buffer getMaster]
  set buffer [odb::dbInst_create $block $master bank_clock_buffer_$index]
  set bank_net [odb::dbNet_create $block bank_clock_$index]
  $bank_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $bank_net
    }
  }
  $pin connect $bank_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 952 [format "%s clock from %s beside %s (%s), %.1f um from the leaf." $inst_name \
    [$buffer getName] [$leaf_buffer getName] [$master getName] [expr {double($best_distance) / $dbu}]]
  incr index
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_order.tcl]

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, which
# the SDC finds only once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
