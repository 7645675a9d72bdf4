# ============================================================================
# grid.tcl: top power grid from M1 rails to the M9 bump mesh
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

set plan [top_plan]
set dbu [dict get $plan dbu]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The rows have no M3 to M6 straps. Their rails rise in one via stack to the
# M7 straps, which keeps M4 and M6 free for the arm buses. The M8 and M9
# meshes run to the die edge, so that they also cover the corridor's routing
# strip, which has no rows.
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# Offsets place the centre of a set's first strap. The M7 pairs come from
# top_plan, one of them in the west arm's port buffer band, and start with
# VSS for the M8 straps below.
set m7_offset [expr {([dict get $plan pair_offset] + [dict get $plan strap_width] / 2) / double($dbu)}]
add_pdn_stripe -grid top -layer M7 -width $::env(M7_STRAP_WIDTH_UM) \
  -spacing $::env(M7_STRAP_SPACING_UM) -pitch $::env(M7_STRAP_PITCH_UM) -offset $m7_offset \
  -starts_with GROUND

# The router keeps a strap end one spacing of the LEF's table away from an
# inner edge of the L: 1.0 um for a strap of 1.0 um or more, 0.04 um under
# 0.5 um. The wide VSS straps therefore stop at x = 120.23 um in the west
# arm, which still reaches the band's VSS strap on the west side of its
# pair, and the narrow VDD straps reach its VDD strap on the east side.
# VSS takes the wide straps because its bumps lie furthest from the die's
# west and east edges. The router drops a strap that lies within about
# 1.02 um of a strap of an earlier command, so each VDD strap lies half a
# pitch from the VSS straps, 1.1 um from either.
set m8_pitch $::env(M8_STRAP_PITCH_UM)
set vss_offset [expr {$::env(M8_VSS_STRAP_WIDTH_UM) / 2}]
add_pdn_stripe -grid top -layer M8 -nets VSS -width $::env(M8_VSS_STRAP_WIDTH_UM) \
  -pitch $m8_pitch -offset $vss_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -nets VDD -width $::env(M8_VDD_STRAP_WIDTH_UM) \
  -pitch $m8_pitch -offset [expr {$vss_offset + $m8_pitch / 2}] -extend_to_boundary

# Each bump column is a set of M9 straps of one rail, as many as fit under
# the pad at the layer's widest and at the 1.0 um spacing that long M9
# edges need. The set is one command with the net repeated, because the
# router drops a strap of a second command that lies within a few um of a
# strap of the first.
set bump_pitch [expr {double([dict get $plan bump_pitch]) / $dbu}]
set m9_width $::env(M9_STRAP_WIDTH_UM)
set m9_step [expr {$m9_width + $::env(M9_STRAP_SPACING_UM)}]
set m9_count [expr {int(($::env(BUMP_PAD_UM) - $m9_width) / $m9_step) + 1}]
dict for {net phase} [dict get $plan bump_phase] {
  set first [expr {double($phase) / $dbu - ($m9_count - 1) * $m9_step / 2}]
  add_pdn_stripe -grid top -layer M9 -nets [lrepeat $m9_count $net] -width $m9_width \
    -spacing $::env(M9_STRAP_SPACING_UM) -pitch $bump_pitch -offset $first -extend_to_boundary
}

# V6 cuts need 45 nm of spacing, which the default arrays do not keep, and
# the M8 to M9 arrays need 0.114 um of pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The partitions bring their supply pins on M6, under the top's M7 straps.
define_pdn_grid -name partitions -macro -cells {vpi_partition_north vpi_partition_east} \
  -voltage_domains CORE -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Buffer macros
# ----------------------------------------------------------------------------

# Their supply pins are M4 bars across the macro, reached by via stacks
# from M7 pairs of their own at twice the pair width. The core's pairs,
# 10.8 um apart, gave each 8.36 um macro one pair, and a macro's 8.8 mA
# then dropped 9.8 mV on VDD even under a VDD bump column.
set pair [expr {2 * $::env(M7_STRAP_WIDTH_UM) + $::env(M7_STRAP_SPACING_UM)}]
define_pdn_grid -name buffers -macro -cells {fakeregfile_128x64} \
  -voltage_domains CORE -halo {0.0 0.0 0.0 0.0}
add_pdn_stripe -grid buffers -layer M7 -width $::env(M7_STRAP_WIDTH_UM) \
  -spacing $::env(M7_STRAP_SPACING_UM) -pitch [expr {2 * $pair}] -offset [expr {$pair / 2}] \
  -starts_with GROUND
add_pdn_connect -grid buffers -layers {M4 M7} -cut_pitch 0.078
add_pdn_connect -grid buffers -layers {M7 M8} -cut_pitch 0.078
