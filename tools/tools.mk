# ============================================================================
# tools.mk: the team's tools and their command lines
# ============================================================================

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------

SYNTH_EXE  ?= gatesyn
ROUTER_EXE ?= /usr/local/bin/laypnr
SIM_EXE    ?= poppy
EQUIV_EXE  ?= eqcheck
THREADS    ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize,TOP,OUTDIR,SDC,RTL_FILES)
synthesize = $(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The stock flow's stages run on the router, which takes OpenROAD's command
# line and scripts.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(THREADS)

# Partition clock tree. Without -max_skew the tree builder spends skew on
# data paths, while the port registers must stay close to their mean arrival.
# No gate of the clock network is copied, so the clock gates stay as the
# netlist has them. Every buffer is of the SLVT family that every tree,
# trunk and string of the block is built from.
CLOCK_BUFFERS      = $(foreach size,4 8 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
PARTITION_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 -no_gate_clones \
                     -buf_list {$(CLOCK_BUFFERS)} -root_buf BUFx24_ASAP7_75t_SL

# Partition timing repair after the detailed route, which only the router has.
PARTITION_ROUTE_HOOK = $(abspath tools/route_timing.tcl)

# ----------------------------------------------------------------------------
# Equivalence of the main partition's last CI netlist with the RTL
# ----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with the inputs one level below.
EQUIV_LIBS = $(sort $(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/, \
  asap7sc7p5t_*VT_SS_nldm_2*.lib* fakeram_256x128.lib)))
EQUIV_DIR  = $(BUILD)/$(CI_LEVEL)/eqcheck

$(EQUIV_DIR)/result.txt: $(call stamps,$(CI_LEVEL))/3_3_place_gp.done tools/eqcheck_job.py $(RTL_FILES)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(call orfs_level,$(CI_LEVEL)) run RUN_SCRIPT=$(abspath flow/common/export.tcl) \
	  RUN_LOG_NAME_STEM=export_netlist EXPORT_ODB=3_3_place_gp.odb \
	  EXPORT_VERILOG=$(realpath $(BUILD))/$(CI_LEVEL)/eqcheck/in/place_gp.v
	cp -r $(BUILD)/$(CI_LEVEL)/synth/stages $(EQUIV_DIR)/in/stages
	$(SYNTH_EXE) ref --top $(CI_LEVEL) $(addprefix --lib ,$(EQUIV_LIBS)) --ignore-assertions \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v \
	  $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck_job.py --top $(CI_LEVEL) --netlist $(EQUIV_DIR)/in/place_gp.v \
	  --folder $(EQUIV_DIR) --remove-port scan_out --clock clk \
	  --constant scan_enable $(addprefix --lib ,$(EQUIV_LIBS))
	cd $(realpath $(BUILD))/$(CI_LEVEL)/eqcheck \
	  && $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	grep -m1 "Verdict: EQUIVALENT" $(EQUIV_DIR)/run.log > $@
