# ============================================================================
# taps.tcl: row cutting around the banks, end caps and well taps
# ============================================================================

# Row pieces under 14 um are dropped, because they would get no tap. A tap
# every 25 um keeps every cell within the kit's 30 um of a tap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
