# ============================================================================
# netlist.mk: scan, BIST, unknown-output and SLVT checks of netlists
# ============================================================================

NETLIST_DIR     := $(BUILD)/netlist_checks
NETLIST_THREADS ?= 4
NETLIST_LEVELS  := vpi_partition_north vpi_partition_east vpi_top
KIT_CELL_MODELS  = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
CELL_MODELS      = $(foreach vt,R L SL,$(addprefix $(NETLIST_DIR)/cells/,$(notdir $(KIT_CELL_MODELS:.v=_$(vt).v))))

# $(call netlist_sim,TOP,FILE_LIST,MORE,LOG) leaves the exit code as the log's last line
netlist_sim = { $(SIM_EXE) sim --threads $(NETLIST_THREADS) --top $(1) -f $(2) $(3) > $(4) 2>&1 \
  && echo "SIMULATOR EXIT 0" >> $(4) || echo "SIMULATOR EXIT $$?" >> $(4); }

# $(call netlist_result,TARGET,LOG,PASS_LINE) passes on a clean exit and the pass line
netlist_result = grep -qx "SIMULATOR EXIT 0" $(2) && grep -m1 "^$(3)" $(2) | sed 's/^/$(1): /' \
  || { tail -25 $(2); echo "$(1): FAIL, log $(2)"; exit 1; }

.PHONY: netlist-checks netlist-scan netlist-bist netlist-known netlist-slvt
netlist-checks: netlist-scan netlist-bist netlist-known netlist-slvt

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit has simulation models for its RVT cells only. LVT and SLVT cells
# have the same function, so each model file is copied once per threshold
# with the cell names renamed.
$(NETLIST_DIR)/cells/%_R.v $(NETLIST_DIR)/cells/%_L.v $(NETLIST_DIR)/cells/%_SL.v: \
    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/%.v
	@mkdir -p $(@D)
	for vt in R L SL; do \
	  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $< > $(@D)/$*_$$vt.v; \
	done

# ----------------------------------------------------------------------------
# Partition netlists
# ----------------------------------------------------------------------------

define partition_netlist_checks
$(NETLIST_DIR)/$(1)/netlist.f: $(CELL_MODELS) FORCE
	@mkdir -p $$(@D)
	test -s $(BUILD)/$(1)/final.v || { echo "netlist-checks: no $(BUILD)/$(1)/final.v"; exit 1; }
	printf '%s\n' -nospecify +define+PARTITION=$(1) $(BUILD)/$(1)/final.v \
	  models/fakeram_256x128.v $(CELL_MODELS) > $$@

.PHONY: netlist-scan-$(1) netlist-bist-$(1) netlist-known-$(1)
netlist-scan-$(1): $(NETLIST_DIR)/$(1)/netlist.f $(BUILD)/$(1)/place.def
	test -s $(BUILD)/$(1)/scan_chains.txt || { echo "$$@: no chain report"; exit 1; }
	python3 scripts/scan_order.py $(BUILD)/$(1)/final.v --chains 8 \
	  --probes $(NETLIST_DIR)/$(1)/scan_probes.svh --order $(NETLIST_DIR)/$(1)/scan_order.txt
	$$(call netlist_sim,vpi_scan_tb,$$<,-I $(NETLIST_DIR)/$(1) tests/netlist/vpi_scan_tb.sv \
	  +chains=$(BUILD)/$(1)/scan_chains.txt,$(NETLIST_DIR)/$(1)/scan.log)
	@grep -E "^(CHAIN|CAPTURE) " $(NETLIST_DIR)/$(1)/scan.log || true
	@$$(call netlist_result,$$@,$(NETLIST_DIR)/$(1)/scan.log,SCAN PASS)

netlist-bist-$(1): $(NETLIST_DIR)/$(1)/netlist.f
	$$(call netlist_sim,vpi_bist_tb,$$<,tests/netlist/vpi_bist_tb.sv,$(NETLIST_DIR)/$(1)/bist.log)
	@$$(call netlist_result,$$@,$(NETLIST_DIR)/$(1)/bist.log,BIST PASS)

netlist-known-$(1): $(NETLIST_DIR)/$(1)/netlist.f
	$$(call netlist_sim,vpi_unknown_partition_tb,$$<,tests/netlist/vpi_unknown_partition_tb.sv,\
	  $(NETLIST_DIR)/$(1)/known.log)
	@$$(call netlist_result,$$@,$(NETLIST_DIR)/$(1)/known.log,KNOWN PASS)
endef

$(foreach level,$(PARTITIONS),$(eval $(call partition_netlist_checks,$(level))))

netlist-scan: $(foreach level,$(PARTITIONS),netlist-scan-$(level)) netlist-scan-vpi_top
netlist-bist: netlist-bist-vpi_top $(foreach level,$(PARTITIONS),netlist-bist-$(level))

# ----------------------------------------------------------------------------
# Top netlist
# ----------------------------------------------------------------------------

# TOP_NETLIST can name another netlist of the top, such as a trial route.
TOP_NETLIST ?= $(BUILD)/vpi_top/final.v
TOP_NETLISTS = $(TOP_NETLIST) $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final.v)

# The package is there for the benches, which import its register addresses.
$(NETLIST_DIR)/vpi_top/netlist.f: $(CELL_MODELS) FORCE
	@mkdir -p $(@D)
	for netlist in $(TOP_NETLISTS); do \
	  test -s $$netlist || { echo "netlist-checks: no $$netlist"; exit 1; }; \
	done
	printf '%s\n' -nospecify rtl/vpi_pkg.sv $(TOP_NETLISTS) \
	  models/fakeram_256x128.v models/fakeregfile_128x64.v $(CELL_MODELS) > $@

.PHONY: netlist-bist-vpi_top netlist-known-vpi_top
netlist-bist-vpi_top: $(NETLIST_DIR)/vpi_top/netlist.f
	$(call netlist_sim,vpi_bist_top_tb,$<,tests/netlist/vpi_bist_top_tb.sv,$(NETLIST_DIR)/vpi_top/bist.log)
	@grep -E "^(FLAG|MACRO) " $(NETLIST_DIR)/vpi_top/bist.log || true
	@$(call netlist_result,$@,$(NETLIST_DIR)/vpi_top/bist.log,BIST PASS)

netlist-known-vpi_top: $(NETLIST_DIR)/vpi_top/netlist.f
	$(call netlist_sim,vpi_unknown_top_tb,$<,tests/netlist/vpi_unknown_top_tb.sv,\
	  $(NETLIST_DIR)/vpi_top/known.log)
	@$(call netlist_result,$@,$(NETLIST_DIR)/vpi_top/known.log,KNOWN PASS)

netlist-known: netlist-known-vpi_top $(foreach level,$(PARTITIONS),netlist-known-$(level))

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------

netlist-slvt:
	python3 scripts/slvt_share.py $(foreach level,$(NETLIST_LEVELS),$(level)=$(BUILD)/$(level)/final.v)

# ----------------------------------------------------------------------------
# Top chains
# ----------------------------------------------------------------------------

# Every chain is shifted through the top's netlist with the partitions'
# netlists in place, chain 8p+k through chain k of u_partition{p} on phase p.
# Until the top is routed, TOP_NETLIST can name the netlist written from the
# placed database ($(BUILD)/vpi_top/place.v).
TOP_SCAN_CHAINS   = $(shell sed -n 's/^export SCAN_CHAINS *= *//p' flow/vpi_top/config.mk)
TOP_FIRST_CHAIN   = $(shell sed -n 's/^export SCAN_FIRST_CHAIN *= *//p' flow/vpi_top/config.mk)
TOP_ALL_CHAINS    = $(shell echo $$(($(TOP_FIRST_CHAIN) + $(TOP_SCAN_CHAINS))))
TOP_CHAIN_REPORTS = $(TOP_DIR)/scan_chains.txt $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/scan_chains.txt)

$(BUILD)/vpi_top/place.v: $(TOP_STAMPS)/3_5_place_dp.done flow/common/export.tcl
	$(orfs_top_place) run RUN_SCRIPT=$(abspath flow/common/export.tcl) \
	  RUN_LOG_NAME_STEM=export_place_netlist EXPORT_ODB=3_place.odb EXPORT_VERILOG=$(abspath $@)

# $(call top_scan,TOP_NETLIST,FOLDER) traces and shifts every chain, with the
# file list FOLDER/netlist.f and the log FOLDER/scan.log
top_scan = python3 scripts/scan_order.py $(1) --chains $(TOP_ALL_CHAINS) \
    $(foreach level,$(PARTITIONS),--partition $(level)=$(BUILD)/$(level)/final.v) \
    --probes $(2)/scan_probes.svh --order $(2)/scan_order.txt \
  && $(call netlist_sim,vpi_scan_top_tb,$(2)/netlist.f,-I $(2) tests/netlist/vpi_scan_top_tb.sv \
    +chains=$(TOP_DIR)/scan_chains.txt $(foreach level,$(PARTITIONS),+$(level)=$(BUILD)/$(level)/scan_chains.txt),$(2)/scan.log)

# The partitions' chain reports are written with their placed DEF.
.PHONY: netlist-scan-vpi_top
netlist-scan-vpi_top: $(NETLIST_DIR)/vpi_top/netlist.f $(TOP_DIR)/scan_chains.txt \
                      $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/place.def)
	for report in $(TOP_CHAIN_REPORTS); do \
	  test -s $$report || { echo "$@: no chain report $$report"; exit 1; }; \
	done
	$(call top_scan,$(TOP_NETLIST),$(NETLIST_DIR)/vpi_top)
	@grep -E "^(CHAIN|CAPTURE) " $(NETLIST_DIR)/vpi_top/scan.log || true
	@$(call netlist_result,$@,$(NETLIST_DIR)/vpi_top/scan.log,SCAN PASS)

# ----------------------------------------------------------------------------
# Top chains on bad netlists
# ----------------------------------------------------------------------------

# $(call netlist_failed,TARGET,LOG,CHAINS) passes only where the shift failed
# with an error on each chain named
netlist_failed = grep -q "^SCAN FAIL" $(2) && ! grep -qx "SIMULATOR EXIT 0" $(2) \
  $(foreach chain,$(3),&& grep -q "^ERROR  chain $(chain):" $(2)) \
  && echo "$(1): failed as it must, $$(grep -m1 "^SCAN FAIL" $(2))" \
  || { tail -25 $(2); echo "$(1): FAIL, the shift did not fail on chains $(3), log $(2)"; exit 1; }

# Each copy of the top's netlist has the nets of two pins swapped. Partition
# 0's scan_in[2] and scan_in[5] send two chains out at each other's port,
# and the clocks of u_partition0 and u_partition1 swap their phases.
# $(1) name, $(2) folder, $(3) and $(4) pins, $(5) chains that must fail
define top_scan_bad
.PHONY: netlist-scan-vpi_top-$(1)
netlist-scan-vpi_top-$(1): $(NETLIST_DIR)/vpi_top/netlist.f
	@mkdir -p $(2)
	python3 scripts/swap_pins.py $(TOP_NETLIST) '$(strip $(3))' '$(strip $(4))' -o $(2)/final.v
	sed 's|^$(TOP_NETLIST)$$$$|$(2)/final.v|' $$< > $(2)/netlist.f
	grep -qx $(2)/final.v $(2)/netlist.f
	$$(call top_scan,$(2)/final.v,$(2))
	@grep -E "^(ERROR|SCAN) " $(2)/scan.log | head -40 || true
	@$$(call netlist_failed,$$@,$(2)/scan.log,$(5))
endef

$(eval $(call top_scan_bad,swapped-scan,$(NETLIST_DIR)/vpi_top_swapped_scan,\
  u_partition0/scan_in[2],u_partition0/scan_in[5],2 5))
$(eval $(call top_scan_bad,swapped-clocks,$(NETLIST_DIR)/vpi_top_swapped_clocks,\
  u_partition0/clk,u_partition1/clk,$(shell seq 0 15)))

.PHONY: netlist-scan-bad
netlist-scan-bad: netlist-scan-vpi_top-swapped-scan netlist-scan-vpi_top-swapped-clocks
