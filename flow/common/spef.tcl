# ============================================================================
# spef.tcl: extracted parasitics of a routed level, one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set corner $::env(SPEF_CORNER)
set rules  $::env(SPEF_RULES)
if {![file readable $rules]} {
  utl::error FLW 1060 "No extraction rules for the $corner corner at $rules."
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Sign-off's extraction, from the routed DEF in openroad
set ::env(EXTRACT_DEF)    $::env(RESULTS_DIR)/6_final.def
set ::env(EXTRACT_SPEF)   $::env(SPEF_FILE)
set ::env(EXTRACT_CORNER) $corner
set ::env(EXTRACT_RULES)  $rules
exec openroad -no_init -no_splash -exit [file join [file dirname [info script]] extract.tcl] \
  > [file rootname $::env(SPEF_FILE)].log 2>@1

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# The file is read back, so that a net the writer dropped shows as well as
# one the extraction missed. A driver whose net has no load (an unused
# carry or tie output) needs no parasitics, as in sign-off.
read_spef $::env(SPEF_FILE)
tee -variable annotation {report_parasitic_annotation -report_unannotated}

proc net_loads {block name} {
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL"} {
    set net [$iterm getNet]
  } elseif {[set bterm [$block findBTerm $name]] ne "NULL"} {
    set net [$bterm getNet]
  } else {
    return -1
  }
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

set block [ord::get_db_block]
set counts {}
set listed {}
set missing {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count]} {
    lappend counts $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend listed $name
    if {[net_loads $block $name] != 0} {
      lappend missing $name
    }
  }
}
if {[llength $counts] != 2 || [tcl::mathop::+ {*}$counts] != [llength $listed]} {
  utl::error FLW 1061 "The annotation report of $::env(SPEF_FILE) could not be read."
}
if {[llength $missing] > 0} {
  utl::error FLW 1062 "[llength $missing] loaded drivers lack parasitics in $::env(SPEF_FILE),\
    first [lindex $missing 0]."
}
utl::info FLW 1063 "Wrote the $corner parasitics of $::env(DESIGN_NAME): every loaded net annotated,\
  [llength $listed] drivers without a load."
