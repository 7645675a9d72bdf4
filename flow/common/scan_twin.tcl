# ============================================================================
# scan_twin.tcl: scan flip-flop that replaces a plain one
# ============================================================================

# Returns the master name of the mux-D twin, or "" for a cell without one.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    return SDFHx${drive}_$suffix
  }
  if {[regexp {^DFFLQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    return SDFLx${drive}_$suffix
  }
  return ""
}
