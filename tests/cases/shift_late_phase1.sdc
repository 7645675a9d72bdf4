# ============================================================================
# shift_late_phase1.sdc: shift constraints with phase 1 arriving late
# ============================================================================

source $::env(FLAT_SDC_DIR)/vpi_top_shift.sdc

# The source latency of clk_shift1 is set to 700 ps in place of the one
# propagated up to its phase gate, so that phase 1 and phase 2 come closer
# than 0.9 ns at any corner and the window check must fail.
set_clock_latency -source 700 [get_clocks clk_shift1]
