# ============================================================================
# rules.mk: synthesis and layout of vpi_top
# ============================================================================

TOP_DIR         := $(BUILD)/vpi_top
TOP_SDC         ?= constraints/vpi_top_func.sdc
TOP_REFERENCE   := constraints/reference.tcl
PARTITION_VIEWS ?= $(BUILD)
TOP_ABSTRACTS   := $(foreach level,$(PARTITIONS),$(PARTITION_VIEWS)/$(level)/$(level).lef)
TOP_HOOKS       := $(addprefix flow/vpi_top/,config.mk plan.tcl outline.tcl pins.tcl macros.tcl \
                     taps.tcl grid.tcl grid_check.tcl band.tcl routing.tcl scan_swap.tcl \
                     scan_stitch.tcl scan_groups.tcl) flow/common/scan_twin.tcl
TOP_GDS         := $(foreach level,$(PARTITIONS),$(PARTITION_VIEWS)/$(level)/final.gds)
TOP_VIEWS       := $(foreach level,$(PARTITIONS),$(addprefix $(PARTITION_VIEWS)/$(level)/$(level),_slow.lib _fast.lib))
TOP_RESULTS     := $(call results,vpi_top)
TOP_STAMPS      := $(call stamps,vpi_top)

orfs_top = $(ORFS) DESIGN_CONFIG=$(abspath flow/vpi_top/config.mk) \
  WORK_HOME=$(abspath $(TOP_DIR)/orfs) FLOW_VARIANT=base \
  SDC_FILE=$(abspath $(TOP_SDC)) TOP_SDC_FILE=$(abspath $(TOP_SDC)) \
  PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS)) \
  CTS_ARGS="$(TOP_CTS_ARGS)" POST_DETAIL_ROUTE_TCL=$(TOP_ROUTE_HOOK)

# Global placement crashes with the partitions' timing views loaded, so the
# stages up to detailed placement run without them.
orfs_top_place = $(orfs_top) PARTITION_TIMING=

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(TOP_STAMPS)/synth.sum: FORCE
	@$(call update_stamp,$@,$(RTL_FILES) $(TOP_SDC) $(TOP_REFERENCE) tools/top_synth.tcl)

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.sum
	@mkdir -p $(TOP_DIR)/synth
	$(call synthesize_top,$(TOP_DIR)/synth,$(TOP_SDC),$(RTL_FILES))
	cmp -s $(TOP_DIR)/synth/synth.v $(TOP_DIR)/synth.v \
	  || cp $(TOP_DIR)/synth/synth.v $(TOP_DIR)/synth.v
	cat $(TOP_DIR)/synth/synth_summary.txt
	@touch $@

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_STAMPS)/synth.done
	@mkdir -p $(@D)
	cp $(TOP_DIR)/synth.v $@
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	cp $(TOP_REFERENCE) $(TOP_RESULTS)/

$(TOP_STAMPS)/synth_copy.done: $(TOP_RESULTS)/1_2_yosys.v
	@touch $@

.PHONY: synth-vpi_top
synth-vpi_top: $(TOP_STAMPS)/synth.done

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# A stage is redone when the stage before it, a hook or the settings change.
# $(1) stage, $(2) stage before, $(3) files read, $(4) flow targets,
# $(5) flow command
define top_stage
$(TOP_STAMPS)/$(1).sum: $(TOP_STAMPS)/$(2).done FORCE
	@$$(call update_stamp,$$@,$(3) $(TOP_HOOKS))

$(TOP_STAMPS)/$(1).done: $(TOP_STAMPS)/$(1).sum
	$$($(or $(5),orfs_top_place)) $(4)
	@touch $$@
endef

$(TOP_STAMPS)/1_synth.sum: $(TOP_ABSTRACTS)

$(eval $(call top_stage,1_synth,synth_copy,\
  $(TOP_DIR)/synth.v $(TOP_SDC) $(TOP_REFERENCE) $(TOP_ABSTRACTS),do-1_synth))
$(eval $(call top_stage,2_1_floorplan,1_synth,\
  $(TOP_RESULTS)/1_synth.odb,do-2_1_floorplan))
$(eval $(call top_stage,2_2_floorplan_macro,2_1_floorplan,\
  $(TOP_RESULTS)/2_1_floorplan.odb,do-2_2_floorplan_macro))
$(eval $(call top_stage,2_3_floorplan_tapcell,2_2_floorplan_macro,\
  $(TOP_RESULTS)/2_2_floorplan_macro.odb,do-2_3_floorplan_tapcell))
$(eval $(call top_stage,2_4_floorplan_pdn,2_3_floorplan_tapcell,\
  $(TOP_RESULTS)/2_3_floorplan_tapcell.odb,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call top_stage,3_1_place_gp_skip_io,2_4_floorplan_pdn,\
  $(TOP_RESULTS)/2_floorplan.odb,do-3_1_place_gp_skip_io))
$(eval $(call top_stage,3_2_place_iop,3_1_place_gp_skip_io,\
  $(TOP_RESULTS)/3_1_place_gp_skip_io.odb,do-3_2_place_iop))
$(eval $(call top_stage,3_3_place_gp,3_2_place_iop,\
  $(TOP_RESULTS)/3_2_place_iop.odb,do-3_3_place_gp))
$(eval $(call top_stage,3_4_place_resized,3_3_place_gp,\
  $(TOP_RESULTS)/3_3_place_gp.odb,do-3_4_place_resized))
$(eval $(call top_stage,3_5_place_dp,3_4_place_resized,\
  $(TOP_RESULTS)/3_4_place_resized.odb,do-3_5_place_dp do-3_place do-3_place.sdc))

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------

$(eval $(call top_stage,4_1_cts,3_5_place_dp,\
  $(addprefix $(TOP_RESULTS)/,3_place.odb 3_place.sdc) $(TOP_VIEWS) tools/top.mk \
  $(addprefix flow/vpi_top/,clock_prepare.tcl clock_finish.tcl),do-4_1_cts do-4_cts,orfs_top))
$(eval $(call top_stage,5_1_grt,4_1_cts,\
  $(addprefix $(TOP_RESULTS)/,4_cts.odb 4_cts.sdc) flow/vpi_top/route_layers.tcl \
  flow/vpi_top/route_repair.tcl,do-5_1_grt,orfs_top))
$(eval $(call top_stage,5_2_route,5_1_grt,\
  $(TOP_RESULTS)/5_1_grt.odb tools/top.mk $(TOP_ROUTE_HOOK) \
  $(addprefix flow/vpi_top/,scan_hold.tcl scan_hold_slack.tcl scan_hold_setup.tcl pin_slew.tcl pin_slew_check.tcl pin_hold.tcl) \
  flow/common/extract.tcl \
  $(addprefix constraints/vpi_top_,shift.sdc capture.sdc) $(TOP_REFERENCE),do-5_2_route,orfs_top))
$(eval $(call top_stage,5_3_fillcell,5_2_route,\
  $(TOP_RESULTS)/5_2_route.odb,do-5_3_fillcell do-5_route do-5_route.sdc,orfs_top))
$(eval $(call top_stage,6_report,5_3_fillcell,\
  $(addprefix $(TOP_RESULTS)/,5_route.odb 5_route.sdc) flow/vpi_top/layer_rc.tcl,\
  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,orfs_top))
$(eval $(call top_stage,6_gds,6_report,\
  $(TOP_RESULTS)/6_final.def $(TOP_GDS),do-gds,orfs_top))

# ----------------------------------------------------------------------------
# Products
# ----------------------------------------------------------------------------

$(TOP_DIR)/floorplan.def: $(TOP_STAMPS)/2_4_floorplan_pdn.done flow/common/export.tcl
	$(orfs_top_place) run RUN_SCRIPT=$(abspath flow/common/export.tcl) \
	  RUN_LOG_NAME_STEM=export_floorplan EXPORT_ODB=2_floorplan.odb EXPORT_DEF=$(abspath $@)

$(TOP_DIR)/place.def: $(TOP_STAMPS)/3_5_place_dp.done flow/common/export.tcl
	$(orfs_top_place) run RUN_SCRIPT=$(abspath flow/common/export.tcl) \
	  RUN_LOG_NAME_STEM=export_place EXPORT_ODB=3_place.odb EXPORT_DEF=$(abspath $@)

# The chains are traced through the placed database. The step fails on an
# open chain and on a missing or wrong lockup latch, and leaves both reports.
$(TOP_DIR)/scan_chains.txt: $(TOP_STAMPS)/3_5_place_dp.done flow/vpi_top/chain_report.tcl \
                            flow/vpi_top/scan_groups.tcl
	$(orfs_top_place) run RUN_SCRIPT=$(abspath flow/vpi_top/chain_report.tcl) \
	  RUN_LOG_NAME_STEM=chain_report CHAIN_ODB=3_place.odb EXPORT_CHAINS=$(abspath $@.new) \
	  EXPORT_GROUPS=$(abspath $(TOP_DIR)/scan_groups.txt) \
	  || { cat $(TOP_DIR)/scan_groups.txt; exit 1; }
	mv $@.new $@
	cat $(TOP_DIR)/scan_groups.txt

$(TOP_DIR)/place_timing.txt: $(TOP_STAMPS)/3_5_place_dp.done flow/common/report_place.tcl
	$(orfs_top_place) run RUN_SCRIPT=$(abspath flow/common/report_place.tcl) \
	  RUN_LOG_NAME_STEM=report_place REPORT_FILE=$(abspath $@)
	cat $@

# The floorplan report fails on a misplaced partition, a fabric port
# without its band buffer, overflow in the corridor, an open supply and a
# rail without bumps. It also writes the bumps as feed points for the IR
# check. The report is no target, so that it stays for reading when the
# check fails.
$(TOP_STAMPS)/report_floorplan.done: $(TOP_STAMPS)/3_5_place_dp.done flow/vpi_top/report.tcl
	$(orfs_top_place) run RUN_SCRIPT=$(abspath flow/vpi_top/report.tcl) \
	  RUN_LOG_NAME_STEM=report_floorplan REPORT_FILE=$(abspath $(TOP_DIR)/place_floorplan.txt) \
	  CONGESTION_FILE=$(abspath $(TOP_DIR)/congestion.rpt) BUMP_FILE=$(abspath $(TOP_DIR)/bumps.toml) \
	  || { cat $(TOP_DIR)/place_floorplan.txt; exit 1; }
	cat $(TOP_DIR)/place_floorplan.txt
	@touch $@

$(TOP_DIR)/place.png: $(TOP_DIR)/place.def flow/vpi_top/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL_DEF=$< LEVEL_PNG=$@ PARTITION_LEFS="$(abspath $(TOP_ABSTRACTS))" \
	  openroad -no_init -no_splash -exit flow/vpi_top/picture.tcl > $(TOP_DIR)/picture.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/picture.log; exit 1; }

$(TOP_DIR)/final.def: $(TOP_STAMPS)/6_report.done
	cp $(TOP_RESULTS)/6_final.def $@

$(TOP_DIR)/final.odb: $(TOP_STAMPS)/6_report.done
	cp $(TOP_RESULTS)/6_final.odb $@

$(TOP_DIR)/final.v: $(TOP_STAMPS)/6_report.done
	cp $(TOP_RESULTS)/6_final.v $@

$(TOP_DIR)/final.gds: $(TOP_STAMPS)/6_gds.done
	cp $(TOP_RESULTS)/6_final.gds $@

$(TOP_DIR)/final_timing_%.txt: $(TOP_STAMPS)/6_report.done constraints/vpi_top_%.sdc \
                               flow/common/report_final.tcl
	$(orfs_top) run RUN_SCRIPT=$(abspath flow/common/report_final.tcl) \
	  RUN_LOG_NAME_STEM=report_final_$* REPORT_MODE=$* \
	  REPORT_SDC=$(abspath constraints/vpi_top_$*.sdc) REPORT_FILE=$(abspath $@)

$(TOP_DIR)/final_timing.txt: $(foreach mode,$(MODES),$(TOP_DIR)/final_timing_$(mode).txt)
	cat $^ > $@
	cat $@

$(TOP_DIR)/final.png: $(TOP_DIR)/final.def flow/vpi_top/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL_DEF=$< LEVEL_PNG=$@ PARTITION_LEFS="$(abspath $(TOP_ABSTRACTS))" \
	  openroad -no_init -no_splash -exit flow/vpi_top/picture.tcl > $(TOP_DIR)/final_picture.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/final_picture.log; exit 1; }

# Drop maps of both rails for the documents, from the pin tables of an IR
# run on the final top (IR_RUN, named IR_CASE in the pictures). The supply
# is that of the IR check's typical corner, and the scale ends at the top's
# share of the drop. Each partition is one pin of the table, drawn as a
# framed square. The maps take the final DEF as it stands, without
# rebuilding the top.
IR_RUN  ?= $(BUILD)/so-ir-func
IR_CASE ?= func

.PHONY: drop-maps-vpi_top
drop-maps-vpi_top: scripts/drop_map.py
	for rail in VDD VSS; do \
	  python3 scripts/drop_map.py $(IR_RUN)/ir/$$rail.voltage.csv \
	    doc/images/vpi_top_drop_$(IR_CASE)_$$rail.png --def $(TOP_DIR)/final.def \
	    --supply 0.7 --limit-pct 1.8 --mark 'u_partition[0-9]+'; \
	done

# ----------------------------------------------------------------------------
# Views for the tile
# ----------------------------------------------------------------------------

TOP_VIEW_SDC ?= constraints/vpi_top_func.sdc

$(TOP_DIR)/vpi_top_box.lef: $(TOP_STAMPS)/6_report.done flow/common/export.tcl
	$(orfs_top) run RUN_SCRIPT=$(abspath flow/common/export.tcl) \
	  RUN_LOG_NAME_STEM=export_abstract EXPORT_ODB=6_final.odb EXPORT_LEF=$(abspath $@)

# The router's abstract blocks every layer over the bounding box. The
# footprint step puts the L of the DIEAREA on the OVERLAP layer and clips
# the obstructions and the rail ends to it. It fails on any other pin shape
# outside the L.
$(TOP_DIR)/vpi_top.lef: $(TOP_DIR)/vpi_top_box.lef $(TOP_DIR)/final.def scripts/lef_footprint.py
	python3 scripts/lef_footprint.py --top vpi_top --lef $< --def $(TOP_DIR)/final.def --output $@

# As for the partitions, the driving cells would be counted into every arc.
# The mode inputs and clk_test are left free and clk_test is defined, so
# that the view carries the test clock's arcs through the root mux beside
# the functional ones.
$(TOP_DIR)/views.sdc: $(TOP_VIEW_SDC) $(TOP_REFERENCE)
	sed -e '/^[[:space:]]*set_driving_cell/d' \
	  -e '/^[[:space:]]*set_case_analysis .*get_ports \(test_mode\|scan_enable\|clk_test\)/d' \
	  -e '/^create_clock -name clk_reg/a create_clock -name clk_test -period 1250 [get_ports clk_test]' $< > $@
	cp $(TOP_REFERENCE) $(@D)/
	! grep -n 'set_driving_cell\|set_case_analysis' $@
	grep -q '^create_clock -name clk_test' $@

# Each corner reads the partitions' views and the top's parasitics of that
# corner. The typical libraries are named here, as for the clock arrival.
$(TOP_DIR)/vpi_top_%.lib: $(TOP_STAMPS)/6_report.done $(TOP_DIR)/views.sdc $(TOP_DIR)/vpi_top_%.spef \
                          $(foreach level,$(PARTITIONS),$(PARTITION_VIEWS)/$(level)/$(level)_%.lib) \
                          flow/common/views.tcl
	$(orfs_top) run RUN_SCRIPT=$(abspath flow/common/views.tcl) RUN_LOG_NAME_STEM=views_$* \
	  CORNERS=$* TYPICAL_LIB_FILES='$(TOP_TYPICAL_LIBS)' VIEW_SDC=$(abspath $(TOP_DIR)/views.sdc) \
	  VIEW_SPEF=$(abspath $(TOP_DIR)/vpi_top_$*.spef) VIEW_LIB=$(abspath $@)

# The views are checked against the netlist, the floorplan's pin edges and
# the clock arrival. The clock ports are driven by a BUFx4 in the func
# constraints, and the check reads the views behind the same driver.
TOP_CLOCK_DRIVER = BUFx4_ASAP7_75t_R
TOP_DRIVER_LIB   = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
TOP_KIT_CORNER   = slow=SS typical=TT fast=FF

$(TOP_DIR)/views_check.txt: $(addprefix $(TOP_DIR)/,vpi_top.lef vpi_top_slow.lib vpi_top_typical.lib \
                              vpi_top_fast.lib final.v final.def clock_arrival_views.txt) \
                            scripts/check_top_views.py
	python3 scripts/check_top_views.py --top vpi_top --netlist $(TOP_DIR)/final.v \
	  --def $(TOP_DIR)/final.def --lef $(TOP_DIR)/vpi_top.lef \
	  --arrival $(TOP_DIR)/clock_arrival_views.txt --mode views --driver $(TOP_CLOCK_DRIVER) --scan-clock clk_test \
	  $(foreach pair,$(TOP_KIT_CORNER),$(call top_view_args,$(word 1,$(subst =, ,$(pair))),$(word 2,$(subst =, ,$(pair))))) \
	  > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# $(1) corner, $(2) the kit's name of it
top_view_args = --view $(1)=$(TOP_DIR)/vpi_top_$(1).lib --driver-lib $(1)=$(call TOP_DRIVER_LIB,$(2))

.PHONY: floorplan-vpi_top place-vpi_top cts-vpi_top route-vpi_top final-vpi_top \
  views-vpi_top abstract-vpi_top check-views-vpi_top
floorplan-vpi_top: $(TOP_DIR)/floorplan.def
place-vpi_top: $(TOP_DIR)/floorplan.def $(TOP_DIR)/place.def $(TOP_DIR)/place_timing.txt \
  $(TOP_STAMPS)/report_floorplan.done $(TOP_DIR)/place.png $(TOP_DIR)/scan_chains.txt
cts-vpi_top: $(TOP_STAMPS)/4_1_cts.done
route-vpi_top: $(TOP_STAMPS)/5_3_fillcell.done
final-vpi_top: $(addprefix $(TOP_DIR)/,final.def final.odb final.v final.gds final_timing.txt final.png)
views-vpi_top: $(addprefix $(TOP_DIR)/vpi_top,.lef _slow.lib _typical.lib _fast.lib)
abstract-vpi_top: $(TOP_DIR)/vpi_top.lef
check-views-vpi_top: $(TOP_DIR)/views_check.txt
