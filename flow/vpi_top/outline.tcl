# ============================================================================
# outline.tcl: L-shaped die and core of vpi_top
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

set plan [top_plan]
set ::env(DIE_AREA) [microns [dict get $plan die]]
set ::env(CORE_AREA) [microns [dict get $plan core]]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc plan_line {label value {unit um}} {
  puts [format "%-34s %12s %s" $label $value $unit]
}

plan_line "north partition" [join [microns [list [dict get $plan north_width] [dict get $plan north_height]]] " x "]
plan_line "east partition" [join [microns [list [dict get $plan east_width] [dict get $plan east_height]]] " x "]
plan_line "south-edge pins per north partition" [dict get $plan south_pins] ""
plan_line "corridor wires at the bend" [dict get $plan corridor_wires] ""
plan_line "M4 and M6 tracks per um" [format %.2f [dict get $plan tracks_per_um]] ""
plan_line "corridor routing strip" [microns [dict get $plan corridor_route]]
plan_line "corridor with repeater rows" [microns [dict get $plan corridor]]
plan_line "south port buffer band" [microns [dict get $plan south_band]]
plan_line "west port buffer band" [microns [dict get $plan west_band]]
plan_line "west arm width" [microns [dict get $plan west_arm_width]]
plan_line "south arm depth" [microns [dict get $plan south_arm_depth]]
plan_line "bounding box" [join [microns [list [dict get $plan die_width] [dict get $plan die_height]]] " x "]
dict for {name origin} [dict get $plan origins] {
  plan_line "$name origin" [join [microns $origin] " "]
}
dict for {name gap} [dict get $plan channels] {
  plan_line "channel $name" [microns $gap]
}
