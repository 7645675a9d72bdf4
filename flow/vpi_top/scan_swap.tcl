# ============================================================================
# scan_swap.tcl: scan twins for the top's flip-flops
# ============================================================================

source [file join [file dirname [info script]] .. common scan_twin.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Flip-flops and their twins
# ----------------------------------------------------------------------------

# The phase generator and the reset synchronizers stay plain flops. The
# synchronizers' clear stages have no scan twin, and the phase generator
# must keep counting while the chains shift.
set unscanned $::env(SCAN_UNSCANNED)

set flops {}
set kept 0
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  if {[string match SDF* $name] || [string match ICG* $name]} {
    continue
  }
  set skip 0
  foreach pattern $unscanned {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }
  set twin_name [scan_twin $name]
  set twin [expr {$twin_name eq "" ? "NULL" : [$db findMaster $twin_name]}]
  if {$twin eq "NULL"} {
    lappend missing "[$inst getName] ($name)"
  } else {
    lappend flops [list $inst $twin]
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 1010 "No scan twin for [llength $missing] flip-flops, first [lindex $missing 0]."
}
if {$kept == 0} {
  utl::error FLW 1011 "No flop matches SCAN_UNSCANNED ($unscanned)."
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# swapMaster refuses a master with more pins, so each twin is a new instance
# that takes over the nets and then the name of the flop it replaces.
foreach pair $flops {
  lassign $pair inst twin
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    [$scan_flop findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
}

utl::info FLW 1012 "Swapped [llength $flops] flip-flops for scan flip-flops, kept $kept plain."
