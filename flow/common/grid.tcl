# ============================================================================
# grid.tcl: partition power grid, pins on M6
# ============================================================================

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

# The M1 rails are doubled by M2 rails, which carry the current along the
# rows and take the via stacks up to the M5 straps. Even doubled, a rail has
# about 28 ohm/um, so the M5 straps stand 2.7 um apart: a cluster of clock
# and hold buffers at the end of a row beside a bank, 4 um from the nearest
# stack, dropped 6 mV at the 5.4 um pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# The banks' supply pins are M4 bars across the macro, so the M5 straps that
# pass over them take them with M4 to M5 vias.
define_pdn_grid -name banks -macro -cells {fakeram_256x128} -voltage_domains CORE \
  -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid banks -layers {M4 M5}
