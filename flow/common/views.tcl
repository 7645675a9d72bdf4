# ============================================================================
# views.tcl: Liberty timing view of a routed level, one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# A session holds one corner. With both loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 960 "A timing view is written with one corner loaded, not $::env(CORNERS)."
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNERS) \
  -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
utl::info FLW 961 "Wrote the $::env(CORNERS) view of $::env(DESIGN_NAME)."
