# ============================================================================
# top.mk: synthesis command of the shared top
# ============================================================================

# $(call synthesize_top,OUTDIR,SDC,RTL_FILES) builds vpi_top with the two
# partition variants as black boxes.
synthesize_top = $(SYNTH_EXE) tools/top_synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; exit 1; }
