# ============================================================================
# flat.mk: flat timing and shift windows across the hierarchy
# ============================================================================

FLAT_DIR     := $(BUILD)/flat
FLAT_BAD     := $(FLAT_DIR)/bad
FLAT_THREADS ?= 1
FLAT_CORNERS := slow fast
FLAT_SDC_DIR ?= constraints

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

FLAT_LIB_DIR    = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_CELL_LIBS  = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
                  SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
FLAT_MACRO_LIBS = $(addprefix $(FLAT_LIB_DIR)/,fakeram_256x128.lib fakeregfile_128x64.lib)

# $(call flat_liberty,SS or FF) lists the cells of every threshold and the
# macros, whose one typical view serves both corners.
flat_liberty = $(foreach vt,RVT LVT SLVT,\
  $(addprefix $(FLAT_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt)_$(1),$(FLAT_CELL_LIBS)))) $(FLAT_MACRO_LIBS)
FLAT_LIBERTY_slow = $(call flat_liberty,SS)
FLAT_LIBERTY_fast = $(call flat_liberty,FF)

FLAT_TOP_NETLIST ?= $(BUILD)/vpi_top/final.v
FLAT_NETLISTS     = $(BUILD)/vpi_partition_north/final.v $(BUILD)/vpi_partition_east/final.v \
                    $(FLAT_TOP_NETLIST)
FLAT_INSTANCES    = u_partition0=vpi_partition_north u_partition1=vpi_partition_north \
                    u_partition2=vpi_partition_east u_partition3=vpi_partition_east

# Each level's parasitics are sign-off's extraction from its routed DEF.
# ASAP7 has one set of extraction rules, so both corners read each level's
# slow file. An empty FLAT_TOP_SPEF times the top's nets without wires,
# which the run reports as a development run that fails.
FLAT_TOP_SPEF   ?= $(BUILD)/vpi_top/vpi_top_slow.spef
FLAT_NORTH_SPEF ?= $(BUILD)/vpi_partition_north/vpi_partition_north_slow.spef
FLAT_EAST_SPEF  ?= $(BUILD)/vpi_partition_east/vpi_partition_east_slow.spef
FLAT_SPEF       ?= $(if $(FLAT_TOP_SPEF),vpi_top=$(FLAT_TOP_SPEF)) \
                   u_partition0=$(FLAT_NORTH_SPEF) u_partition1=$(FLAT_NORTH_SPEF) \
                   u_partition2=$(FLAT_EAST_SPEF) u_partition3=$(FLAT_EAST_SPEF)
FLAT_SPEF_slow  ?= $(FLAT_SPEF)
FLAT_SPEF_fast  ?= $(FLAT_SPEF)

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# $(call flat_session,SCRIPT,REPORT,MODE,CORNER,SDC,SPEF,NETLISTS,TIMER) runs
# one mode at one corner, in the router, or in OpenSTA where TIMER is sta. A
# session that stops early leaves its report without its last line, which
# the summary fails.
flat_session = rm -f $(2) && mkdir -p $(dir $(2)) && \
  { FLAT_REPORT=$(2) FLAT_MODE=$(3) FLAT_CORNER=$(4) FLAT_SDC=$(5) FLAT_SPEF="$(strip $(6))" \
    FLAT_NETLISTS="$(strip $(or $(7),$(FLAT_NETLISTS)))" \
    FLAT_LIBERTY="$(strip $(if $(8),$(FLAT_STA_LIBERTY_$(4)),$(FLAT_LIBERTY_$(4))))" \
    FLAT_TOP=vpi_top FLAT_INSTANCES="$(strip $(FLAT_INSTANCES))" FLAT_SDC_DIR=$(FLAT_SDC_DIR) \
    FLAT_TIMER_SETTINGS=$(if $(8),,tools/flat_router.tcl) \
    $(or $(8),$(ROUTER_EXE)) -no_init -no_splash -threads $(FLAT_THREADS) -exit $(1) > $(2:.txt=.log) 2>&1 \
    || echo "session exit $$?" >> $(2:.txt=.log); }

FLAT_SPEF_FILES = $(foreach pair,$(FLAT_SPEF),$(lastword $(subst =, ,$(pair))))

define flat_sessions
$(FLAT_DIR)/timing_$(1)_$(2).txt: $(FLAT_SPEF_FILES) FORCE
	$$(call flat_session,scripts/flat_timing.tcl,$$@,$(1),$(2),$(FLAT_SDC_DIR)/vpi_top_$(1).sdc,$(FLAT_SPEF_$(2)))
endef

$(foreach mode,$(MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_sessions,$(mode),$(corner)))))

$(FLAT_DIR)/windows_%.txt: $(FLAT_SPEF_FILES) FORCE
	$(call flat_session,scripts/shift_windows.tcl,$@,shift,$*,$(FLAT_SDC_DIR)/vpi_top_shift.sdc,$(FLAT_SPEF_$*))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: flat-timing shift-windows
flat-timing: $(foreach mode,$(MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/timing_$(mode)_$(corner).txt))
	python3 scripts/flat_summary.py --title "FLAT TIMING" $^ | tee $(FLAT_DIR)/timing.txt

shift-windows: $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/windows_$(corner).txt)
	python3 scripts/flat_summary.py --title "SHIFT WINDOWS" $^ | tee $(FLAT_DIR)/windows.txt

# ----------------------------------------------------------------------------
# Against sign-off
# ----------------------------------------------------------------------------

# Paths wholly in the top are held to sign-off's figures of the top's own
# run, from its report.json and its timing folder, within 1 ps. Each session
# times sign-off's endpoints from the same startpoints. The partition inputs
# that sign-off times as endpoints must be those through which flat timing
# times a path, side by side, and every partition output from which one of
# sign-off's worst paths starts must be timed flat too, or held constant by
# the mode, which a view's arcs cannot show.
FLAT_SIGNOFF ?= $(BUILD)/signoff-run/vpi_top
FLAT_AGAINST := $(FLAT_DIR)/against

# The router's timer reads reference pins, lockup latches and inputs under
# generated clocks apart from sign-off's OpenSTA (tools/README.rst), and on
# the 1.1 layouts it held only 1,526 of 1,907 of these paths within 1 ps,
# so OpenSTA times them. It reads copies of the sequential libraries without
# the condition on the clock gates' clock arcs, as sign-off does: with the
# kit's files no register behind a gate that is held open is clocked.
FLAT_STA_LIB_DIR    := $(FLAT_DIR)/liberty
FLAT_STA_LIBERTY_slow = $(patsubst $(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_%,$(FLAT_STA_LIB_DIR)/asap7sc7p5t_SEQ_%,$(FLAT_LIBERTY_slow))
FLAT_STA_LIBERTY_fast = $(patsubst $(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_%,$(FLAT_STA_LIB_DIR)/asap7sc7p5t_SEQ_%,$(FLAT_LIBERTY_fast))

$(FLAT_STA_LIB_DIR)/%.lib: $(FLAT_LIB_DIR)/%.lib
	mkdir -p $(@D)
	awk '!(last ~ /timing_type : combinational/ && /when : "\(ENA\) \+ \(!ENA \* SE\)";/) { print } { last = $$0 }' $< > $@.new
	test $$(diff $< $@.new | grep -c '^<') -eq 10
	mv $@.new $@

define flat_against_sessions
$(FLAT_AGAINST)/paths_$(1)_$(2).tsv: FORCE
	mkdir -p $$(@D)
	python3 scripts/flat_against_signoff.py paths --signoff $(FLAT_SIGNOFF) --mode $(1) --corner $(2) -o $$@

$(FLAT_AGAINST)/timing_$(1)_$(2).txt: $(FLAT_AGAINST)/paths_$(1)_$(2).tsv $(FLAT_SPEF_FILES) \
                                     $(filter $(FLAT_STA_LIB_DIR)/%,$(FLAT_STA_LIBERTY_$(2))) FORCE
	rm -f $(FLAT_AGAINST)/against_$(1)_$(2).tsv $(FLAT_AGAINST)/boundary_$(1)_$(2).tsv
	export FLAT_AGAINST_PATHS=$(FLAT_AGAINST)/paths_$(1)_$(2).tsv FLAT_AGAINST_REPORT=$(FLAT_AGAINST)/against_$(1)_$(2).tsv \
	  FLAT_BOUNDARY_REPORT=$(FLAT_AGAINST)/boundary_$(1)_$(2).tsv; \
	  $$(call flat_session,scripts/flat_against.tcl,$$@,$(1),$(2),$(FLAT_SDC_DIR)/vpi_top_$(1).sdc,$(FLAT_SPEF_$(2)),,sta)
endef

$(foreach mode,$(MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_against_sessions,$(mode),$(corner)))))

.PHONY: flat-against-signoff
flat-against-signoff: $(foreach mode,$(MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_AGAINST)/timing_$(mode)_$(corner).txt))
	python3 scripts/flat_against_signoff.py compare --signoff $(FLAT_SIGNOFF) \
	  $(foreach mode,$(MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_AGAINST)/against_$(mode)_$(corner).tsv)) \
	  | tee $(FLAT_AGAINST)/summary.txt

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# $(call flat_must_fail,CASE,TITLE,TEXT) passes only when the case's summary
# fails and names the fault that the case was built to show.
flat_must_fail = \
  if python3 scripts/flat_summary.py --title "$(2)" $(FLAT_BAD)/$(1).txt > $(FLAT_BAD)/$(1).summary; then \
    cat $(FLAT_BAD)/$(1).summary; echo "$(1): passed, but must fail"; exit 1; \
  fi; \
  grep -q -- "$(3)" $(FLAT_BAD)/$(1).summary \
    || { cat $(FLAT_BAD)/$(1).summary; echo "$(1): failed without '$(3)'"; exit 1; }; \
  echo "$(1): failed as it must, $$(grep -m1 -- "$(3)" $(FLAT_BAD)/$(1).summary | sed 's/^ *//')"

FLAT_BAD_CASES = wrong-block missing-netlist unlinked-partition unconstrained late-phase shifted-signoff \
                 dropped-boundary

.PHONY: flat-bad-inputs $(addprefix flat-bad-,$(FLAT_BAD_CASES))
flat-bad-inputs: $(addprefix flat-bad-,$(FLAT_BAD_CASES))

# u_partition2 reads the north variant's parasitics
flat-bad-wrong-block:
	$(call flat_session,scripts/flat_timing.tcl,$(FLAT_BAD)/$@.txt,func,slow,$(FLAT_SDC_DIR)/vpi_top_func.sdc,\
	  $(subst u_partition2=$(FLAT_EAST_SPEF),u_partition2=$(FLAT_NORTH_SPEF),$(FLAT_SPEF_slow)))
	@$(call flat_must_fail,$@,FLAT TIMING,describes 'vpi_partition_north', not vpi_partition_east)

# The top's netlist is named but absent
flat-bad-missing-netlist:
	$(call flat_session,scripts/flat_timing.tcl,$(FLAT_BAD)/$@.txt,func,slow,$(FLAT_SDC_DIR)/vpi_top_func.sdc,\
	  $(FLAT_SPEF_slow),$(filter-out $(FLAT_TOP_NETLIST),$(FLAT_NETLISTS)) $(FLAT_BAD)/absent/vpi_top.v)
	@$(call flat_must_fail,$@,FLAT TIMING,missing input $(FLAT_BAD)/absent/vpi_top.v)

# The east partition's netlist is left out, so two instances have no module
flat-bad-unlinked-partition:
	$(call flat_session,scripts/flat_timing.tcl,$(FLAT_BAD)/$@.txt,func,slow,$(FLAT_SDC_DIR)/vpi_top_func.sdc,\
	  $(FLAT_SPEF_slow),$(filter-out %/vpi_partition_east/final.v,$(FLAT_NETLISTS)))
	@$(call flat_must_fail,$@,FLAT TIMING,link: 2 cells have no library cell or module)

# Constraints without any port budget
flat-bad-unconstrained:
	$(call flat_session,scripts/flat_timing.tcl,$(FLAT_BAD)/$@.txt,func,slow,tests/cases/flat_clocks_only.sdc,\
	  $(FLAT_SPEF_slow))
	@$(call flat_must_fail,$@,FLAT TIMING,func slow: [0-9]* unconstrained endpoints)

# Phase 1 given 700 ps of source latency
flat-bad-late-phase:
	$(call flat_session,scripts/shift_windows.tcl,$(FLAT_BAD)/$@.txt,shift,fast,tests/cases/shift_late_phase1.sdc,\
	  $(FLAT_SPEF_fast))
	@$(call flat_must_fail,$@,SHIFT WINDOWS,fast: clk_shift1 to clk_shift2 are)

# Every hold figure of sign-off's capture run at FF moved by 2 ps, in a copy
flat-bad-shifted-signoff: $(FLAT_AGAINST)/timing_capture_fast.txt
	rm -rf $(FLAT_BAD)/shifted && mkdir -p $(FLAT_BAD)/shifted/timing/capture/FF
	cp $(FLAT_SIGNOFF)/report.json $(FLAT_BAD)/shifted/
	awk -F'\t' -v OFS='\t' '$$1 == "slack" && $$2 == "min" { $$5 = sprintf("%.6f", $$5 + 0.002) } 1' \
	  $(FLAT_SIGNOFF)/timing/capture/FF/sta.tsv > $(FLAT_BAD)/shifted/timing/capture/FF/sta.tsv
	@if python3 scripts/flat_against_signoff.py compare --signoff $(FLAT_BAD)/shifted \
	    $(FLAT_AGAINST)/against_capture_fast.tsv > $(FLAT_BAD)/$@.summary; then \
	  cat $(FLAT_BAD)/$@.summary; echo "$@: passed, but must fail"; exit 1; \
	fi; \
	pattern='capture fast min input .*, -2\.[0-9] ps apart'; \
	grep -qE -- "$$pattern" $(FLAT_BAD)/$@.summary \
	  || { cat $(FLAT_BAD)/$@.summary; echo "$@: failed without '$$pattern'"; exit 1; }; \
	echo "$@: failed as it must, $$(grep -m1 -E -- "$$pattern" $(FLAT_BAD)/$@.summary | sed 's/^ *//')"

# One partition input endpoint, u_partition2/bist_seed[0], taken out of a
# copy of sign-off's shift run at SS
flat-bad-dropped-boundary: $(FLAT_AGAINST)/timing_shift_slow.txt
	rm -rf $(FLAT_BAD)/dropped && mkdir -p $(FLAT_BAD)/dropped/timing/shift/SS
	cp $(FLAT_SIGNOFF)/report.json $(FLAT_BAD)/dropped/
	awk -F'\t' '!($$1 == "slack" && $$6 == "u_partition2/bist_seed[0]")' $(FLAT_SIGNOFF)/timing/shift/SS/sta.tsv \
	  > $(FLAT_BAD)/dropped/timing/shift/SS/sta.tsv
	@if python3 scripts/flat_against_signoff.py compare --signoff $(FLAT_BAD)/dropped \
	    $(FLAT_AGAINST)/against_shift_slow.tsv > $(FLAT_BAD)/$@.summary; then \
	  cat $(FLAT_BAD)/$@.summary; echo "$@: passed, but must fail"; exit 1; \
	fi; \
	line="only flat ['u_partition2/bist_seed[0]']"; \
	grep -qF -- "$$line" $(FLAT_BAD)/$@.summary \
	  || { cat $(FLAT_BAD)/$@.summary; echo "$@: failed without '$$line'"; exit 1; }; \
	echo "$@: failed as it must, $$(grep -m1 -F -- "$$line" $(FLAT_BAD)/$@.summary | sed 's/^ *//')"
