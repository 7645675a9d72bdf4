# ============================================================================
# top_route_timing.tcl: the top's repair on extracted parasitics
# ============================================================================

# The router repairs the top on extracted parasitics, routes each change and
# extracts again. Sign-off's own extraction left 75 pins over the slew limit
# at SS after a repair without margin, so the design repair keeps 20% in
# hand. Shift and capture scenes in this repair cleared the scan modes' hold
# misses at the register, AXI4 and scan inputs, but the hold buffers on
# axi_wready cost 90 ps of functional setup, so the repair keeps to the
# functional mode.
#
# At the default price of 1.2% of area for 1% of period, the repair stopped
# with functional setup 14 ps short on the far south partition's drain and
# BIST outputs, whose arm wires run 530 ps behind weak buffers (RSZ-9933:
# 12,052 um2 free, 112% of the cells). Cell area counts for little in the
# top's core, which its cells fill to 41%, so the price is 20%. The repair
# extracts with the router, which keeps a long wire's coupling spread along
# it where sign-off puts it on the far node. On run r11's arm paths the
# router's selective extraction read 7.1 to 17.7 ps more setup slack than
# sign-off, so the repair aims 20 ps past zero. The steps below extract as
# sign-off does.
set_opt_config -area_per_period 20
repair_routed_timing -setup_margin 20 -hold_margin 5 -design_args {-slew_margin 20 -cap_margin 10} \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# The scan modes' hold misses get buffer strings where setup allows.
source [file join [file dirname [info script]] .. flow vpi_top scan_hold.tcl]

# The repair's own incremental route can leave a few shorts behind, which
# extraction refuses. A second detailed route goes on from the wires that
# stand and clears them.
detailed_route -droute_end_iter 20 -verbose 1

# Hold strings that took a path past setup on the final routes get their
# last buffer resized.
source [file join [file dirname [info script]] .. flow vpi_top scan_hold_setup.tcl]

# Pins near their slew limit on sign-off's extraction get a repeater each,
# and their nets are routed again.
source [file join [file dirname [info script]] .. flow vpi_top pin_slew.tcl]

# Partition inputs short of hold behind a band buffer get the slower cell of
# the same footprint there, and their nets are routed again.
source [file join [file dirname [info script]] .. flow vpi_top pin_hold.tcl]
