# ============================================================================
# top.mk: synthesis and layout commands of the shared top
# ============================================================================

# $(call synthesize_top,OUTDIR,SDC,RTL_FILES) builds vpi_top with the two
# partition variants as black boxes.
synthesize_top = $(SYNTH_EXE) tools/top_synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; exit 1; }

# Top clock tree, of the SLVT buffer family of the partitions. The tree builder reads the partitions' clock latency from
# their timing views and balances the top's registers against it. No gate of
# the clock network is copied, so that the root mux and the phase gates stay
# as the netlist has them and the constraints find them. The
# partitions cover over a quarter of the core, so by default every clock
# net would get a non-default rule of double width and spacing, which the
# channels under u_partition3 and the port buffer bands cannot carry.
TOP_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 -no_gate_clones -apply_ndr none \
               -buf_list {$(CLOCK_BUFFERS)} -root_buf BUFx24_ASAP7_75t_SL

# Timing repair after detailed routing, which only the router has.
TOP_ROUTE_HOOK = $(abspath tools/top_route_timing.tcl)
