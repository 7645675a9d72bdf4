# ============================================================================
# grid_check.tcl: M7 straps and partition supply pins fed from above
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# ----------------------------------------------------------------------------
# Shapes of each rail
# ----------------------------------------------------------------------------

# Straps and pins are judged by the longest stretch without a via from the
# layer above, ends included. Each rail has an M8 strap every M8 pitch and
# an M7 strap every M7 pitch, so twice the pitch allows one missing via.
proc longest_unfed {low high positions} {
  set previous $low
  set longest 0
  foreach position [lsort -integer $positions] {
    if {$position < $low || $position > $high} {
      continue
    }
    set longest [expr {max($longest, $position - $previous)}]
    set previous $position
  }
  return [expr {max($longest, $high - $previous)}]
}

proc via_between {box bottom top} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [expr {[[$via getBottomLayer] getName] eq $bottom && [[$via getTopLayer] getName] eq $top}]
}

set strap_limit [expr {round(2 * $::env(M8_STRAP_PITCH_UM) * $dbu)}]
set pin_limit [expr {round(2 * $::env(M7_STRAP_PITCH_UM) * $dbu)}]
set strap_count 0
set pin_count 0

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  set v6 {}
  set v7 {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq "M7"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } elseif {[via_between $box M6 M7]} {
        lappend v6 [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {[via_between $box M7 M8]} {
        lappend v7 [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }

  # --------------------------------------------------------------------------
  # M7 straps
  # --------------------------------------------------------------------------

  foreach strap $straps {
    lassign $strap low_x low_y high_x high_y
    set positions {}
    foreach via $v7 {
      lassign $via x y
      if {$x >= $low_x && $x <= $high_x} {
        lappend positions $y
      }
    }
    set gap [longest_unfed $low_y $high_y $positions]
    if {$gap > $strap_limit} {
      lappend failures [format "%s M7 strap at x = %.3f um goes %.1f um without an M8 via" \
        $net_name [expr {($low_x + $high_x) / 2.0 / $dbu}] [expr {double($gap) / $dbu}]]
    }
    incr strap_count
  }

  # --------------------------------------------------------------------------
  # Partition supply pins
  # --------------------------------------------------------------------------

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match vpi_partition_* [$master getName]]} {
      continue
    }
    set transform [$inst getTransform]
    foreach mterm [$master getMTerms] {
      if {[$mterm getName] ne $net_name} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] ne "M6"} {
            continue
          }
          set pin [$geometry getBox]
          $transform apply $pin
          set positions {}
          foreach via $v6 {
            lassign $via x y
            if {$y >= [$pin yMin] && $y <= [$pin yMax]} {
              lappend positions $x
            }
          }
          set gap [longest_unfed [$pin xMin] [$pin xMax] $positions]
          if {$gap > $pin_limit} {
            lappend failures [format "%s M6 pin of %s at y = %.3f um goes %.1f um without a V6 via" \
              $net_name [$inst getName] [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}] \
              [expr {double($gap) / $dbu}]]
          }
          incr pin_count
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$strap_count == 0 || $pin_count == 0} {
  utl::error FLW 1060 "Found $strap_count M7 straps and $pin_count partition M6 pins to check."
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  utl::error FLW 1061 "[llength $failures] supply shapes are not fed from the layer above."
}
utl::info FLW 1062 "All $strap_count M7 straps and $pin_count partition M6 pins are fed from the layer above."
