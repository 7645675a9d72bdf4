# ============================================================================
# ci_checks.tcl: constraints, macros and supplies after global placement
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set report [open $::env(CHECK_REPORT) w]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The committed SDC is read, not the flow's copy, which drops what matches
# nothing.
tee -variable sdc_log [list read_sdc $::env(SDC_FILE)]
source $::env(PLATFORM_DIR)/setRC.tcl
set unmatched 0
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    puts $report "sdc: $line"
    incr unmatched
  }
}
if {$unmatched > 0} {
  lappend failures "$unmatched warnings while reading the SDC"
}

# With both corners loaded, timing notes a few RVT cells whose fast view has
# an arc that the slow view lacks (STA-1122). Those notes are no endpoints
# and are left out of the count.
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne "" && ![string match {*STA-1122*} $line]} {
    puts $report "endpoint: $line"
    incr unconstrained
  }
}
if {$unconstrained > 0} {
  lappend failures "unconstrained endpoints ($unconstrained report lines)"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
    continue
  }
  if {[lsearch -exact {R0 MX MY R180} [$inst getOrient]] < 0} {
    lappend failures "macro $name is rotated ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[string compare $name [$other getName]] < 0
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  puts $report [format "macro: %s %s at %.3f %.3f" $name [$inst getOrient] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      if {$open_supplies < 20} {
        puts $report "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies unconnected supply pins"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid of $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
close $report

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "PASS constraints, macros and supplies"
