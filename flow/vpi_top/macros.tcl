# ============================================================================
# macros.tcl: buffer macros at the bend, partitions along the arms
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

set plan [top_plan]
set block [ord::get_db_block]
set dbu [dict get $plan dbu]
set site_width [dict get $plan site_width]
set y_step [lcm [dict get $plan row_height] [[[ord::get_db_tech] findLayer M4] getPitch]]

# ----------------------------------------------------------------------------
# Buffer macros by owner
# ----------------------------------------------------------------------------

set response {}
set recurrence {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set name [$inst getName]
  if {[string match u_mem_engine.* $name]} {
    lappend response $name
  } elseif {[string match u_recur_engine.* $name]} {
    lappend recurrence $name
  } else {
    utl::error FLW 952 "Buffer macro $name belongs to no known engine."
  }
}
set response [lsort -dictionary $response]
set recurrence [lsort -dictionary $recurrence]
if {[llength $response] != 2 || [llength $recurrence] != 4} {
  utl::error FLW 953 "Expected 2 response and 4 recurrence macros, found [llength $response] and [llength $recurrence]."
}

set master [[ord::get_db] findMaster fakeregfile_128x64]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set halo_x [expr {round($::env(REGFILE_HALO_X_UM) * $dbu)}]
set halo_y [expr {round($::env(REGFILE_HALO_Y_UM) * $dbu)}]

# The macros' pins lie on M4 along their west edge, so every macro stands
# on the M4 track grid and is mirrored only about its vertical axis. The
# halo is stored with the instance, so that the DEF carries it.
proc put_macro {name x y orientation halo_x halo_y} {
  place_macro -macro_name $name -location [microns [list $x $y]] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
  utl::info FLW 954 [format "%-44s %10.3f %10.3f %s" $name {*}[microns [list $x $y]] $orientation]
}

# ----------------------------------------------------------------------------
# Response buffer at the outer corner
# ----------------------------------------------------------------------------

# Both macros stand flush with the west edge, mirrored so that their pins
# face east into the memory engine and the AXI4 pins along the south edge.
set gap [expr {round($::env(RESPONSE_GAP_UM) * $dbu)}]
put_macro [lindex $response 0] 0 0 MY $halo_x $halo_y
put_macro [lindex $response 1] 0 [snap_up [expr {$macro_height + $gap}] $y_step] MY $halo_x $halo_y

# ----------------------------------------------------------------------------
# Recurrence buffer at the inner corner
# ----------------------------------------------------------------------------

# Two columns of two face each other across one strip of logic, which holds
# the write data and the read-data registers of all 256 bits. The block
# fills the bend's inner corner under the west arm.
set strip [expr {round($::env(RECURRENCE_STRIP_UM) * $dbu)}]
set east_column [expr {[dict get $plan west_arm_width] - $macro_width}]
set east_column [expr {($east_column / $site_width) * $site_width}]
set west_column [expr {$east_column - $strip - $macro_width}]
set west_column [expr {($west_column / $site_width) * $site_width}]
set upper_row [expr {(([dict get $plan south_arm_depth] - $macro_height) / $y_step) * $y_step}]
set lower_row [expr {(($upper_row - $halo_y - $macro_height) / $y_step) * $y_step}]

put_macro [lindex $recurrence 0] $west_column $upper_row MY $halo_x $halo_y
put_macro [lindex $recurrence 1] $west_column $lower_row MY $halo_x $halo_y
put_macro [lindex $recurrence 2] $east_column $upper_row R0 $halo_x $halo_y
put_macro [lindex $recurrence 3] $east_column $lower_row R0 $halo_x $halo_y

# Only the buffer macros are placed yet, so the halo cuts rows around them
# alone. The partitions keep their rows right up to their edges, where the
# port buffer bands lie.
cut_rows -halo_width_x $::env(REGFILE_HALO_X_UM) -halo_width_y $::env(REGFILE_HALO_Y_UM)

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The partitions keep one row clear above and below them (taps.tcl), and
# none at their sides.
dict for {name origin} [dict get $plan origins] {
  put_macro $name {*}$origin R0 0 [dict get $plan row_height]
}
