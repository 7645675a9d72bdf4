# ============================================================================
# export.tcl: DEF, netlist and abstract of a saved stage
# ============================================================================

read_db $::env(RESULTS_DIR)/$::env(EXPORT_ODB)

if {[info exists ::env(EXPORT_DEF)]} {
  write_def $::env(EXPORT_DEF)
}
if {[info exists ::env(EXPORT_CHAINS)]} {
  source [file join [file dirname [info script]] chain_report.tcl]
}
if {[info exists ::env(EXPORT_VERILOG)]} {
  write_verilog -remove_cells {TAPCELL*} $::env(EXPORT_VERILOG)
}
if {[info exists ::env(EXPORT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(EXPORT_LEF)
}
