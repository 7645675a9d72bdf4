# ============================================================================
# Makefile: synthesis, layout and checks of Auger-VPI
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c
.DEFAULT_GOAL := all

BUILD         := build
PARTITIONS    := vpi_partition_north vpi_partition_east
RTL_FILES     := rtl/vpi_pkg.sv $(filter-out rtl/vpi_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PARTITION_SDC ?= constraints/vpi_partition_func.sdc
MODES         := func shift capture
CI_LEVEL      := vpi_partition_north

export FLOW_HOME ?= /opt/orfs/flow

.DELETE_ON_ERROR:
.PHONY: all FORCE
all: $(foreach level,$(PARTITIONS),final-$(level) views-$(level)) pictures

FORCE:

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

results      = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
stamps       = $(BUILD)/$(1)/stamps
level_config = flow/$(1)/config.mk flow/common/partition.mk
orfs_level   = $(ORFS) DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
               WORK_HOME=$(abspath $(BUILD)/$(1)/orfs) FLOW_VARIANT=base \
               SDC_FILE=$(abspath $(PARTITION_SDC)) \
               PARTITION_SDC_FILE=$(abspath $(PARTITION_SDC)) \
               CTS_ARGS="$(PARTITION_CTS_ARGS)" POST_DETAIL_ROUTE_TCL=$(PARTITION_ROUTE_HOOK)

include tools/tools.mk
-include model/model.mk

# A stamp holds the checksums of what a step reads, and is rewritten only
# when they change, so a step is redone only when its inputs' content changed.
update_stamp = mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).new \
  && { cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); }

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

define synthesis
$(call stamps,$(1))/synth.sum: FORCE
	@$$(call update_stamp,$$@,$(RTL_FILES) $(PARTITION_SDC) tools/synth.tcl)

$(call stamps,$(1))/synth.done: $(call stamps,$(1))/synth.sum
	@mkdir -p $(BUILD)/$(1)/synth
	$$(call synthesize,$(1),$(BUILD)/$(1)/synth,$(PARTITION_SDC),$(RTL_FILES))
	cmp -s $(BUILD)/$(1)/synth/synth.v $(BUILD)/$(1)/synth.v \
	  || cp $(BUILD)/$(1)/synth/synth.v $(BUILD)/$(1)/synth.v
	cat $(BUILD)/$(1)/synth/synth_summary.txt
	@touch $$@

.PHONY: synth-$(1)
synth-$(1): $(call stamps,$(1))/synth.done
endef

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# $(1) level, $(2) stage, $(3) stage before, $(4) files read, $(5) flow targets
define layout_stage
$(call stamps,$(1))/$(2).sum: $(call stamps,$(1))/$(3).done FORCE
	@$$(call update_stamp,$$@,$(4) $(call level_config,$(1)))

$(call stamps,$(1))/$(2).done: $(call stamps,$(1))/$(2).sum
	$(call orfs_level,$(1)) $(5)
	@touch $$@
endef

define layout
$(call synthesis,$(1))

$(call results,$(1))/1_2_yosys.v: $(call stamps,$(1))/synth.done
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/synth.v $$@
	cp $(PARTITION_SDC) $(call results,$(1))/1_2_yosys.sdc

$(call stamps,$(1))/synth_copy.done: $(call results,$(1))/1_2_yosys.v
	@touch $$@

$(eval $(call layout_stage,$(1),1_synth,synth_copy,\
  $(BUILD)/$(1)/synth.v $(PARTITION_SDC),do-1_synth))
$(eval $(call layout_stage,$(1),2_1_floorplan,1_synth,\
  $(addprefix $(call results,$(1))/,1_synth.odb 1_synth.sdc) \
  $(addprefix flow/common/,outline.tcl pins.tcl scan_swap.tcl scan_twin.tcl),do-2_1_floorplan))
$(eval $(call layout_stage,$(1),2_2_floorplan_macro,2_1_floorplan,\
  $(call results,$(1))/2_1_floorplan.odb flow/common/macros.tcl,do-2_2_floorplan_macro))
$(eval $(call layout_stage,$(1),2_3_floorplan_tapcell,2_2_floorplan_macro,\
  $(call results,$(1))/2_2_floorplan_macro.odb flow/common/taps.tcl,do-2_3_floorplan_tapcell))
$(eval $(call layout_stage,$(1),2_4_floorplan_pdn,2_3_floorplan_tapcell,\
  $(call results,$(1))/2_3_floorplan_tapcell.odb flow/common/grid.tcl,\
  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call layout_stage,$(1),3_1_place_gp_skip_io,2_4_floorplan_pdn,\
  $(addprefix $(call results,$(1))/,2_floorplan.odb 2_floorplan.sdc) flow/common/scan_stitch.tcl,\
  do-3_1_place_gp_skip_io))
$(eval $(call layout_stage,$(1),3_2_place_iop,3_1_place_gp_skip_io,\
  $(call results,$(1))/3_1_place_gp_skip_io.odb,do-3_2_place_iop))
$(eval $(call layout_stage,$(1),3_3_place_gp,3_2_place_iop,\
  $(call results,$(1))/3_2_place_iop.odb,do-3_3_place_gp))
$(eval $(call layout_stage,$(1),3_4_place_resized,3_3_place_gp,\
  $(call results,$(1))/3_3_place_gp.odb,do-3_4_place_resized))
$(eval $(call layout_stage,$(1),3_5_place_dp,3_4_place_resized,\
  $(call results,$(1))/3_4_place_resized.odb,do-3_5_place_dp do-3_place do-3_place.sdc))
$(eval $(call layout_stage,$(1),4_1_cts,3_5_place_dp,\
  $(addprefix $(call results,$(1))/,3_place.odb 3_place.sdc) $(PARTITION_SDC) tools/tools.mk \
  $(addprefix flow/common/,clock_prepare.tcl clock_finish.tcl scan_order.tcl),do-4_1_cts do-4_cts))
$(eval $(call layout_stage,$(1),5_1_grt,4_1_cts,\
  $(addprefix $(call results,$(1))/,4_cts.odb 4_cts.sdc) \
  $(addprefix flow/common/,route_layers.tcl route_repair.tcl),do-5_1_grt))
$(eval $(call layout_stage,$(1),5_2_route,5_1_grt,\
  $(call results,$(1))/5_1_grt.odb tools/tools.mk tools/route_timing.tcl,do-5_2_route))
$(eval $(call layout_stage,$(1),5_3_fillcell,5_2_route,\
  $(call results,$(1))/5_2_route.odb,do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call layout_stage,$(1),6_report,5_3_fillcell,\
  $(addprefix $(call results,$(1))/,5_route.odb 5_route.sdc),\
  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report))
$(eval $(call layout_stage,$(1),6_gds,6_report,\
  $(call results,$(1))/6_final.def,do-gds))

# ----------------------------------------------------------------------------
# Products of a level
# ----------------------------------------------------------------------------

$(BUILD)/$(1)/floorplan.def: $(call stamps,$(1))/2_4_floorplan_pdn.done flow/common/export.tcl
	$(call orfs_level,$(1)) run RUN_SCRIPT=$(abspath flow/common/export.tcl) \
	  RUN_LOG_NAME_STEM=export_floorplan EXPORT_ODB=2_floorplan.odb EXPORT_DEF=$$(abspath $$@)

$(BUILD)/$(1)/place.def: $(call stamps,$(1))/3_5_place_dp.done flow/common/export.tcl flow/common/chain_report.tcl
	$(call orfs_level,$(1)) run RUN_SCRIPT=$(abspath flow/common/export.tcl) \
	  RUN_LOG_NAME_STEM=export_place EXPORT_ODB=3_place.odb EXPORT_DEF=$$(abspath $$@) \
	  EXPORT_CHAINS=$$(abspath $(BUILD)/$(1)/scan_chains.txt)

$(BUILD)/$(1)/final.def: $(call stamps,$(1))/6_report.done
	cp $(call results,$(1))/6_final.def $$@

$(BUILD)/$(1)/final.odb: $(call stamps,$(1))/6_report.done
	cp $(call results,$(1))/6_final.odb $$@

$(BUILD)/$(1)/final.v: $(call stamps,$(1))/6_report.done
	cp $(call results,$(1))/6_final.v $$@

$(BUILD)/$(1)/final.gds: $(call stamps,$(1))/6_gds.done
	cp $(call results,$(1))/6_final.gds $$@

$(BUILD)/$(1)/$(1).lef: $(call stamps,$(1))/6_report.done flow/common/export.tcl
	$(call orfs_level,$(1)) run RUN_SCRIPT=$(abspath flow/common/export.tcl) \
	  RUN_LOG_NAME_STEM=export_abstract EXPORT_ODB=6_final.odb EXPORT_LEF=$$(abspath $$@)

# The timing views are written from the SDC without its driving cells, which
# would otherwise be counted into every arc, and one corner at a time. The
# mode inputs are left free, so that one view carries the scan input and
# output arcs of shift as well as the functional ones, behind the one clock
# pin that every mode uses.
$(BUILD)/$(1)/views.sdc: $(PARTITION_SDC)
	@mkdir -p $$(@D)
	sed -e '/^[[:space:]]*set_driving_cell/d' \
	  -e '/^[[:space:]]*set_case_analysis .*get_ports \(test_mode\|scan_enable\)/d' $$< > $$@
	! grep -n 'set_driving_cell\|set_case_analysis' $$@

$(BUILD)/$(1)/$(1)_%.lib: $(call stamps,$(1))/6_report.done $(BUILD)/$(1)/views.sdc flow/common/views.tcl
	$(call orfs_level,$(1)) run RUN_SCRIPT=$(abspath flow/common/views.tcl) \
	  RUN_LOG_NAME_STEM=views_$$* CORNERS=$$* VIEW_SDC=$$(abspath $(BUILD)/$(1)/views.sdc) \
	  VIEW_SPEF=$$(abspath $(call results,$(1))/6_final.spef) VIEW_LIB=$$(abspath $$@)

# Each view must time the scan ports against the one clock pin that every
# mode uses.
$(BUILD)/$(1)/views_check.txt: $(addprefix $(BUILD)/$(1)/$(1),_slow.lib _typical.lib _fast.lib) \
                               $(BUILD)/$(1)/final.v scripts/check_top_views.py
	python3 scripts/check_top_views.py --scan-only --top $(1) --netlist $(BUILD)/$(1)/final.v \
	  $$(foreach corner,slow typical fast,--view $$(corner)=$(BUILD)/$(1)/$(1)_$$(corner).lib) \
	  --scan-clock clk > $$@.new || { cat $$@.new; exit 1; }
	mv $$@.new $$@
	cat $$@

$(BUILD)/$(1)/final_timing_%.txt: $(call stamps,$(1))/6_report.done constraints/vpi_partition_%.sdc \
                                 flow/common/report_final.tcl
	$(call orfs_level,$(1)) run RUN_SCRIPT=$(abspath flow/common/report_final.tcl) \
	  RUN_LOG_NAME_STEM=report_final_$$* REPORT_MODE=$$* \
	  REPORT_SDC=$$(abspath constraints/vpi_partition_$$*.sdc) REPORT_FILE=$$(abspath $$@)

$(BUILD)/$(1)/final_timing.txt: $(foreach mode,$(MODES),$(BUILD)/$(1)/final_timing_$(mode).txt)
	cat $$^ > $$@
	cat $$@

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL_DEF=$$< LEVEL_PNG=$$@ \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(BUILD)/$(1)/final_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/final_picture.log; exit 1; }

$(BUILD)/$(1)/place_timing.txt: $(call stamps,$(1))/3_5_place_dp.done flow/common/report_place.tcl
	$(call orfs_level,$(1)) run RUN_SCRIPT=$(abspath flow/common/report_place.tcl) \
	  RUN_LOG_NAME_STEM=report_place REPORT_FILE=$$(abspath $$@)
	cat $$@

$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/place.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL_DEF=$$< LEVEL_PNG=$$@ \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }

.PHONY: floorplan-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) views-$(1) abstract-$(1)
floorplan-$(1): $(BUILD)/$(1)/floorplan.def
place-$(1): $(BUILD)/$(1)/floorplan.def $(BUILD)/$(1)/place.def $(BUILD)/$(1)/place_timing.txt
cts-$(1): $(call stamps,$(1))/4_1_cts.done
route-$(1): $(call stamps,$(1))/5_3_fillcell.done
final-$(1): $(addprefix $(BUILD)/$(1)/,final.def final.odb final.v final.gds final_timing.txt final.png)
views-$(1): $(addprefix $(BUILD)/$(1)/$(1),.lef _slow.lib _typical.lib _fast.lib) $(BUILD)/$(1)/views_check.txt
abstract-$(1): $(BUILD)/$(1)/$(1).lef
endef

$(foreach level,$(PARTITIONS),$(eval $(call layout,$(level))))

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

.PHONY: pictures
pictures: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/place.png)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The flow through global placement of the main partition, held to its
# constraints, macros and supplies.
.PHONY: ci-flow
ci-flow: $(call stamps,$(CI_LEVEL))/3_3_place_gp.done flow/common/ci_checks.tcl
	$(call orfs_level,$(CI_LEVEL)) run RUN_SCRIPT=$(abspath flow/common/ci_checks.tcl) \
	  RUN_LOG_NAME_STEM=ci_checks CHECK_ODB=3_3_place_gp.odb \
	  CHECK_REPORT=$(abspath $(BUILD)/$(CI_LEVEL)/ci_checks.txt)

.PHONY: equivalence-ci
equivalence-ci: $(EQUIV_DIR)/result.txt

.PHONY: ci
ci:
	bash scripts/ci.sh

# ============================================================================
# Shared top
# ============================================================================

include tools/top.mk
include flow/vpi_top/rules.mk

include tools/netlist.mk
include tools/flat.mk

# ============================================================================
# Cell census
# ============================================================================

# Cells of each routed level by kind, with the hold buffers sorted by what
# they feed
CENSUS_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_128x64.lef) \
  $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(level).lef)

.PHONY: census
census:
	for level in $(PARTITIONS) vpi_top; do \
	  python3 scripts/cell_census.py --level $$level --holds \
	    --def $(BUILD)/$$level/final.def --synth $(BUILD)/$$level/synth.v \
	    $(addprefix --lef ,$(CENSUS_LEFS)) || exit 1; \
	done

# ============================================================================
# Hand-off views and sign-off
# ============================================================================

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# Sign-off times SS with maximum RC, TT with nominal RC and FF with minimum
# RC. ASAP7 ships one set of extraction rules, which sign-off takes for all
# three, so the three files carry the same parasitics until a corner is given
# rules of its own.
SPEF_CORNERS       := slow typical fast
SPEF_RULES         ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
SPEF_RULES_slow    ?= $(SPEF_RULES)
SPEF_RULES_typical ?= $(SPEF_RULES)
SPEF_RULES_fast    ?= $(SPEF_RULES)

# $(1) level, $(2) the level's flow command
define spef_level
.PRECIOUS: $(call stamps,$(1))/spef_%.sum

$(call stamps,$(1))/spef_%.sum: $(call stamps,$(1))/6_report.done FORCE
	@$$(call update_stamp,$$@,$(addprefix $(call results,$(1))/,6_final.odb 6_final.def) \
	  flow/common/spef.tcl flow/common/extract.tcl $$(SPEF_RULES_$$*))

$(BUILD)/$(1)/$(1)_%.spef: $(call stamps,$(1))/spef_%.sum
	$$(call $(2),$(1)) run RUN_SCRIPT=$(abspath flow/common/spef.tcl) RUN_LOG_NAME_STEM=spef_$$* \
	  SPEF_CORNER=$$* SPEF_RULES=$$(SPEF_RULES_$$*) SPEF_FILE=$$(abspath $$@)

# Every corner has the same nets, and the totals fall from maximum to
# minimum RC.
$(BUILD)/$(1)/spef_corners.txt: $(foreach corner,$(SPEF_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).spef) \
                               scripts/spef_corners.py
	python3 scripts/spef_corners.py --design $(1) \
	  $(foreach corner,$(SPEF_CORNERS),$(corner)=$(BUILD)/$(1)/$(1)_$(corner).spef) > $$@.new \
	  || { cat $$@.new; exit 1; }
	mv $$@.new $$@
	cat $$@

.PHONY: spef-$(1)
spef-$(1): $(BUILD)/$(1)/spef_corners.txt
endef

$(foreach level,$(PARTITIONS),$(eval $(call spef_level,$(level),orfs_level)))
$(eval $(call spef_level,vpi_top,orfs_top))

# ----------------------------------------------------------------------------
# Clock arrival at the top's registers
# ----------------------------------------------------------------------------

# The top's configuration times two corners, so the typical libraries are
# named here, with the partitions' typical views.
TOP_TYPICAL_LIBS = $$(TC_NLDM_LIB_FILES) $$(REGFILE_LIB) \
  $$(wildcard $$(PARTITION_TIMING)/vpi_partition_*/vpi_partition_*_typical.lib)

$(BUILD)/vpi_top/clock_arrival_%.txt: $(foreach corner,$(SPEF_CORNERS),$(BUILD)/vpi_top/vpi_top_$(corner).spef) \
                                     $(foreach level,$(PARTITIONS),$(PARTITION_VIEWS)/$(level)/$(level)_typical.lib) \
                                     constraints/vpi_top_%.sdc flow/common/clock_arrival.tcl
	$(orfs_top) run RUN_SCRIPT=$(abspath flow/common/clock_arrival.tcl) RUN_LOG_NAME_STEM=clock_arrival_$* \
	  CORNERS="$(SPEF_CORNERS)" TYPICAL_LIB_FILES='$(TOP_TYPICAL_LIBS)' SPEF_DIR=$(abspath $(BUILD)/vpi_top) \
	  REPORT_MODE=$* REPORT_SDC=$(abspath constraints/vpi_top_$*.sdc) REPORT_FILE=$(abspath $@)

# The same report under the views' own constraints, with the mode inputs
# free, against which the views are checked. With test_mode free the root
# mux's arcs are taken over every state of its other inputs, which moves the
# early ends by 10 to 18 ps from those of func.
$(BUILD)/vpi_top/clock_arrival_views.txt: $(foreach corner,$(SPEF_CORNERS),$(BUILD)/vpi_top/vpi_top_$(corner).spef) \
                                        $(foreach level,$(PARTITIONS),$(PARTITION_VIEWS)/$(level)/$(level)_typical.lib) \
                                        $(BUILD)/vpi_top/views.sdc flow/common/clock_arrival.tcl
	$(orfs_top) run RUN_SCRIPT=$(abspath flow/common/clock_arrival.tcl) RUN_LOG_NAME_STEM=clock_arrival_views \
	  CORNERS="$(SPEF_CORNERS)" TYPICAL_LIB_FILES='$(TOP_TYPICAL_LIBS)' SPEF_DIR=$(abspath $(BUILD)/vpi_top) \
	  REPORT_MODE=views REPORT_SDC=$(abspath $(BUILD)/vpi_top/views.sdc) REPORT_FILE=$(abspath $@)

$(BUILD)/vpi_top/clock_arrival.txt: $(foreach mode,$(MODES),$(BUILD)/vpi_top/clock_arrival_$(mode).txt)
	cat $^ > $@
	cat $@

# ----------------------------------------------------------------------------
# Views for chip integration
# ----------------------------------------------------------------------------

HANDOFF = $(BUILD)/handoff

# $(1) level, $(2) name of its constraints, $(3) views of its own
define handoff_level
$(HANDOFF)/$(1)/.done: $(addprefix $(BUILD)/$(1)/,final.gds final.v final.def spef_corners.txt) \
                       $(foreach mode,$(MODES),constraints/$(2)_$(mode).sdc) $(3)
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.gds $$(@D)/$(1).gds
	cp $(BUILD)/$(1)/final.v $$(@D)/$(1).v
	cp $(BUILD)/$(1)/final.def $$(@D)/$(1).def
	cp $(foreach corner,$(SPEF_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).spef) $$(@D)/
	cp $(foreach mode,$(MODES),constraints/$(2)_$(mode).sdc) $(3) $$(@D)/
	touch $$@
endef

$(foreach level,$(PARTITIONS),$(eval $(call handoff_level,$(level),vpi_partition,\
  $(addprefix $(BUILD)/$(level)/$(level),.lef _slow.lib _typical.lib _fast.lib))))
$(eval $(call handoff_level,vpi_top,vpi_top,constraints/reference.tcl $(BUILD)/vpi_top/clock_arrival.txt \
  $(addprefix $(BUILD)/vpi_top/vpi_top,.lef _slow.lib _typical.lib _fast.lib) $(BUILD)/vpi_top/views_check.txt))

.PHONY: handoff
handoff: $(foreach level,$(PARTITIONS) vpi_top,$(HANDOFF)/$(level)/.done)

# ----------------------------------------------------------------------------
# Floorplan and scan targets of every placed level
# ----------------------------------------------------------------------------

.PHONY: floorplan-checks
floorplan-checks: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/place.def) \
                  $(TOP_DIR)/place.def $(TOP_DIR)/scan_chains.txt $(TOP_STAMPS)/report_floorplan.done
	for level in $(PARTITIONS); do \
	  python3 scripts/check_floorplan.py $(BUILD)/$$level/place.def flow/$$level/config.mk || exit 1; \
	done
	python3 scripts/check_floorplan.py $(TOP_DIR)/place.def flow/vpi_top/config.mk \
	  $(foreach level,$(PARTITIONS),--lef $(BUILD)/$(level)/$(level).lef) --chains $(TOP_DIR)/scan_chains.txt

# ----------------------------------------------------------------------------
# Release run
# ----------------------------------------------------------------------------

# Every level from a clean checkout to GDS, then the sign-off command on each
# level, the two partitions side by side, power and IR on the shift workload,
# and the project's own checks. Thread counts are pinned, since the layout
# repeats exactly only at one count. Each step's verdict line and minutes go
# to the summary, and a step that fails does not stop the ones after it. The
# partitions are built by two serial makes side by side, because the stock
# flow's stages are not safe under make -j.
SIGNOFF_RUNS            = $(BUILD)/signoff-run
comma                  := ,
SIGNOFF_THREADS        ?= 6
SIGNOFF_TOP_THREADS    ?= 12
OWN_CHECKS             := netlist-checks floorplan-checks flat-timing flat-against-signoff shift-windows census
OWN_JOBS_netlist-checks := 3
OWN_JOBS_flat-timing    := 6
OWN_JOBS_flat-against-signoff := 6
OWN_JOBS_shift-windows  := 2

# $(call signoff_run,CONFIGURATION,THREADS,OPTIONS,OUT)
signoff_run = start=$$(date +%s); status=0; \
  signoff run signoff/$(1).toml $(3) --out $(SIGNOFF_RUNS)/$(4) -j $(2) \
    > $(SIGNOFF_RUNS)/$(4).log 2>&1 || status=$$?; \
  echo "$(4) | $$(tail -n 1 $(SIGNOFF_RUNS)/$(4).log) | $$(( ($$(date +%s) - start + 30) / 60 )) min | exit $$status" \
    | tee -a $(SIGNOFF_RUNS)/summary.txt

# $(call timed_step,NAME,COMMAND)
timed_step = start=$$(date +%s); status=0; \
  $(2) > $(SIGNOFF_RUNS)/$(1).log 2>&1 || status=$$?; \
  echo "$(1) | $$([ $$status -eq 0 ] && echo pass || echo FAIL) | $$(( ($$(date +%s) - start + 30) / 60 )) min | exit $$status" \
    | tee -a $(SIGNOFF_RUNS)/summary.txt

.PHONY: signoff signoff-build signoff-levels signoff-shift signoff-own signoff-release
signoff-build:
	rm -rf $(SIGNOFF_RUNS)
	mkdir -p $(SIGNOFF_RUNS)
	echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with changes') | threads $(THREADS)" \
	  | tee $(SIGNOFF_RUNS)/summary.txt
	$(foreach level,$(PARTITIONS),{ $(call timed_step,build-$(level),$(MAKE) final-$(level) views-$(level)); } &) wait
	$(call timed_step,build-top,$(MAKE) handoff)
	! grep -q "^build.* exit [1-9]" $(SIGNOFF_RUNS)/summary.txt

signoff-levels: signoff-build
	{ $(call signoff_run,vpi_partition_north,$(SIGNOFF_THREADS),,vpi_partition_north); } & \
	{ $(call signoff_run,vpi_partition_east,$(SIGNOFF_THREADS),,vpi_partition_east); } & \
	wait
	$(call signoff_run,vpi_top,$(SIGNOFF_TOP_THREADS),,vpi_top)

signoff-shift: signoff-levels
	$(foreach level,$(PARTITIONS) vpi_top,$(call signoff_run,$(level)_shift,$(SIGNOFF_TOP_THREADS),--only power$(comma)ir,$(level)_shift);)

signoff-own: signoff-shift
	$(foreach check,$(OWN_CHECKS),$(call timed_step,$(check),$(MAKE) -j$(or $(OWN_JOBS_$(check)),1) $(check));)

signoff: signoff-own
	cat $(SIGNOFF_RUNS)/summary.txt
	! grep -q "exit [1-9]" $(SIGNOFF_RUNS)/summary.txt

# signoff run --release on every level, after make signoff
signoff-release:
	$(foreach level,$(PARTITIONS) vpi_top,$(call signoff_run,$(level),$(SIGNOFF_TOP_THREADS),--release,$(level)_release);)
	grep "_release |" $(SIGNOFF_RUNS)/summary.txt
