# timing and clock records of a finished layout, for chip integration
SIGNOFF_RUN_DIR ?= build/signoff/$(GRADE)
RECORDS_DIR ?= $(BUILD)/records
RECORDS_DEF ?= $(FINAL_DEF)
RECORDS_THREADS := 4
RECORDS_SLEW_LIMIT ?= 0.6
RECORDS_TIMER ?= openroad

# each grade's records in documents of its own
RECORD_SUFFIX := $(if $(filter aloe_dms,$(GRADE)),,_$(subst aloe_dms_,,$(GRADE)))

# the commit that made the layout, which the records name
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)

# paths from sign-off's own reports where its run is of this layout
# (signoff), or all from the sessions here on a spef extracted by sign-off's
# recipe (records)
TIMING_SOURCE ?= signoff
SPEF_DIR ?= $(if $(filter records,$(TIMING_SOURCE)),$(RECORDS_DIR)/parasitics,$(SIGNOFF_RUN_DIR)/parasitics)

# the kit's views as sign-off reads them, which differ from the platform's
# copies (a later revision of the cell library)
KIT_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
records_libs = $(KIT_LIB_DIR)/sg13g2_stdcell_$(1).lib $(foreach macro,$(MACROS),$(SRAM_LIB_DIR)/$(macro)_$(2).lib)
RECORDS_LIBS_slow := $(call records_libs,slow_1p08V_125C,slow_1p08V_125C)
RECORDS_LIBS_typ := $(call records_libs,typ_1p20V_25C,typ_1p20V_25C)
RECORDS_LIBS_fast := $(call records_libs,fast_1p32V_m40C,fast_1p32V_m55C)

TIMING_SESSIONS := func/slow func/typ func/fast shift/slow shift/fast
CLOCK_SESSIONS := func_slow func_fast shift_slow shift_fast
TIMING_SUMMARIES := $(foreach session,$(TIMING_SESSIONS),$(RECORDS_DIR)/timing/$(session)/summary.tsv)
CLOCK_TABLES := $(foreach session,$(CLOCK_SESSIONS),$(RECORDS_DIR)/clocks/$(session).tsv)
HOLD_TABLE := $(RECORDS_DIR)/holds/hold_buffers.tsv
REPAIR_COST := $(RECORDS_DIR)/slews/repair_cost.tsv

# the layout is only read here: it is checked in each recipe and never made
# by these rules
define records_env
LAYOUT_NETLIST=$(NETLIST) LAYOUT_SDC=$(SDC_FUNC) LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_THREADS=$(RECORDS_THREADS) \
  RECORDS_LIBS='$(RECORDS_LIBS_$(2))' PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(RECORDS_DEF) SPEF_DIR=$(SPEF_DIR) \
  RECORDS_MODE=$(1) RECORDS_CORNER=$(2) RECORDS_OUT=$(RECORDS_DIR) RECORDS_THREADS=$(RECORDS_THREADS) \
  RECORDS_SLEW_LIMIT=$(RECORDS_SLEW_LIMIT)
endef

define run_records
	@test -f $(RECORDS_DEF) || { echo "no layout at $(RECORDS_DEF)"; exit 1; }
	@mkdir -p $(RECORDS_DIR)/logs
	$(call records_env,$(2),$(3)) $(RECORDS_TIMER) -no_init -no_splash -threads $(RECORDS_THREADS) -exit $(1) \
	  > $(RECORDS_DIR)/logs/$(notdir $(basename $(1)))_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(RECORDS_DIR)/logs/$(notdir $(basename $(1)))_$(2)_$(3).log; exit 1; }
endef

.PHONY: records records-spef records-timing records-clocks records-holds records-slew-cost timing-paths-record \
  clock-trees-record rcx-ratios \
  check-timing-excerpts-cases

records: timing-paths-record clock-trees-record

# sign-off's extraction recipe, for a layout that has no sign-off run yet;
# the sessions refuse these parasitics once the layout has changed
SPEF_STAMP := $(if $(filter records,$(TIMING_SOURCE)),$(RECORDS_DIR)/parasitics/layout.sha256)
records-spef: $(RECORDS_DIR)/parasitics/layout.sha256

$(RECORDS_DIR)/parasitics/layout.sha256: scripts/extract_corners.tcl
	@test -f $(RECORDS_DEF) || { echo "no layout at $(RECORDS_DEF)"; exit 1; }
	@mkdir -p $(RECORDS_DIR)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(RECORDS_DEF) SPEF_DIR=$(RECORDS_DIR)/parasitics \
	  RECORDS_THREADS=$(RECORDS_THREADS) $(RECORDS_TIMER) -no_init -no_splash -threads $(RECORDS_THREADS) \
	  -exit scripts/extract_corners.tcl > $(RECORDS_DIR)/logs/extract_corners.log 2>&1 \
	  || { tail -20 $(RECORDS_DIR)/logs/extract_corners.log; exit 1; }

records-timing: $(TIMING_SUMMARIES)
records-clocks: $(CLOCK_TABLES)
records-holds: $(HOLD_TABLE)
records-slew-cost: $(REPAIR_COST)

$(RECORDS_DIR)/timing/%/summary.tsv: scripts/timing_paths.tcl scripts/records_session.tcl $(SPEF_STAMP)
	$(call run_records,scripts/timing_paths.tcl,$(word 1,$(subst /, ,$*)),$(word 2,$(subst /, ,$*)))

$(RECORDS_DIR)/clocks/%.tsv: scripts/clock_trees.tcl scripts/records_session.tcl $(SPEF_STAMP)
	$(call run_records,scripts/clock_trees.tcl,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))

$(HOLD_TABLE): scripts/hold_buffers.tcl
	$(call run_records,scripts/hold_buffers.tcl,func,slow)

# what the proposed data slew limit would cost the placement stage's repair
$(REPAIR_COST): scripts/slew_repair_cost.tcl
	$(call run_records,scripts/slew_repair_cost.tcl,func,slow)

# the record documents, each rewritten between its generated markers
TIMING_RECORD_OPTIONS := --paths $(RECORDS_DIR)/timing --layout $(RECORDS_DEF) \
  --liberty $(KIT_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib --figures runs/signoff.csv \
  --source $(TIMING_SOURCE) --layout-commit $(LAYOUT_COMMIT)

timing-paths-record: $(TIMING_SUMMARIES) $(REPAIR_COST)
	python3 scripts/timing_excerpts.py $(SIGNOFF_RUN_DIR) $(TIMING_RECORD_OPTIONS) --record runs/timing_paths$(RECORD_SUFFIX).rst

clock-trees-record: $(CLOCK_TABLES) $(HOLD_TABLE)
	tclsh scripts/clock_tables.tcl $(RECORDS_DIR) $(RECORDS_DEF) $(LAYOUT_COMMIT) runs/clock_trees$(RECORD_SUFFIX).rst

# the kit's min and max extraction rules against its nominal, and the flow's
# own rules against the same nominal
rcx-ratios:
	python3 scripts/rcx_ratios.py --kit $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx --flow $(RCX_RULES)

# each bad case must stop the excerpts with an error naming it
check-timing-excerpts-cases:
	@for case in tests/cases/timing_*.rpt; do \
	  rm -rf $(RECORDS_DIR)/case; mkdir -p $(RECORDS_DIR)/case; \
	  if python3 scripts/timing_excerpts.py --check-report $$case > $(RECORDS_DIR)/case/check.log 2>&1; then \
	    echo "$$case: not caught"; cat $(RECORDS_DIR)/case/check.log; exit 1; \
	  else \
	    echo "$$case: $$(tail -1 $(RECORDS_DIR)/case/check.log)"; \
	  fi; \
	done

# the kit's spread of wire resistance by layer on top of sign-off's
# capacitance corners: setup at slow with max/nom, hold at fast with min/nom
RESISTANCE_DIR := $(RECORDS_DIR)/resistance
RESISTANCE_RULES ?= $(RCX_RULES)
RESISTANCE_VIEW_max := slow_1p08V_125C
RESISTANCE_VIEW_min := fast_1p32V_m40C

.PHONY: resistance-corners
resistance-corners: $(RESISTANCE_DIR)/corners.tsv

$(RESISTANCE_DIR)/rules/ratios.tsv: scripts/resistance_corners.py scripts/rcx_ratios.py $(RESISTANCE_RULES)
	@rm -f $@
	python3 scripts/resistance_corners.py rules --kit $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx \
	  --flow $(RESISTANCE_RULES) --out $(@D)

# the records' extraction script runs unchanged, on a platform file that
# differs from the flow's in the rule file alone
$(RESISTANCE_DIR)/%/parasitics/layout.sha256: $(RESISTANCE_DIR)/rules/ratios.tsv scripts/extract_corners.tcl
	@test -f $(RECORDS_DEF) || { echo "no layout at $(RECORDS_DEF)"; exit 1; }
	@rm -f $@
	@mkdir -p $(RESISTANCE_DIR)/$*/platform $(RESISTANCE_DIR)/logs
	printf 'source %s\nset platform(rcx_rules) %s\n' $(abspath $(PLATFORM_DIR)/platform.tcl) \
	  $(abspath $(RESISTANCE_DIR)/rules/$*.rules) > $(RESISTANCE_DIR)/$*/platform/platform.tcl
	PLATFORM_DIR=$(RESISTANCE_DIR)/$*/platform LAYOUT_DEF=$(RECORDS_DEF) SPEF_DIR=$(RESISTANCE_DIR)/$*/parasitics \
	  RECORDS_THREADS=$(RECORDS_THREADS) $(RECORDS_TIMER) -no_init -no_splash -threads $(RECORDS_THREADS) \
	  -exit scripts/extract_corners.tcl > $(RESISTANCE_DIR)/logs/extract_$*.log 2>&1 \
	  || { tail -20 $(RESISTANCE_DIR)/logs/extract_$*.log; exit 1; }
	@test -f $@ || { echo "no parasitics in $(RESISTANCE_DIR)/$*"; exit 1; }

define resistance_session
	@rm -f $(RESISTANCE_DIR)/$(1)_$(2)/summary.tsv
	$(call records_env,func,$(2)) SPEF_DIR=$(RESISTANCE_DIR)/$(1)/parasitics RESISTANCE_RUN=$(RESISTANCE_DIR)/$(1)_$(2) \
	  $(3) $(RECORDS_TIMER) -no_init -no_splash -threads $(RECORDS_THREADS) -exit scripts/resistance_corners.tcl \
	  > $(RESISTANCE_DIR)/logs/$(1)_$(2).log 2>&1 || { tail -20 $(RESISTANCE_DIR)/logs/$(1)_$(2).log; exit 1; }
	@test -f $(RESISTANCE_DIR)/$(1)_$(2)/summary.tsv || { tail -20 $(RESISTANCE_DIR)/logs/$(1)_$(2).log; exit 1; }
endef

RESISTANCE_SCRIPTS := scripts/resistance_corners.tcl scripts/records_session.tcl

$(RESISTANCE_DIR)/nom_%/summary.tsv: $(RESISTANCE_DIR)/nom/parasitics/layout.sha256 $(RESISTANCE_SCRIPTS)
	$(call resistance_session,nom,$*)

$(RESISTANCE_DIR)/max_slow/summary.tsv: $(RESISTANCE_DIR)/max/parasitics/layout.sha256 \
  $(RESISTANCE_DIR)/nom_slow/summary.tsv $(RESISTANCE_SCRIPTS)
	$(call resistance_session,max,slow,RESISTANCE_BASELINE=$(RESISTANCE_DIR)/nom_slow/endpoints.tsv)

$(RESISTANCE_DIR)/min_fast/summary.tsv: $(RESISTANCE_DIR)/min/parasitics/layout.sha256 \
  $(RESISTANCE_DIR)/nom_fast/summary.tsv $(RESISTANCE_SCRIPTS)
	$(call resistance_session,min,fast,RESISTANCE_BASELINE=$(RESISTANCE_DIR)/nom_fast/endpoints.tsv)

# the scaled spef must differ from the baseline's in resistance alone
$(RESISTANCE_DIR)/spef_%.txt: $(RESISTANCE_DIR)/%/parasitics/layout.sha256 $(RESISTANCE_DIR)/nom/parasitics/layout.sha256 \
  scripts/resistance_corners.py
	@rm -f $@
	python3 scripts/resistance_corners.py check-spef --side $* --ratios $(RESISTANCE_DIR)/rules/ratios.tsv \
	  --baseline $(RESISTANCE_DIR)/nom/parasitics/$(RESISTANCE_VIEW_$*).spef \
	  --scaled $(RESISTANCE_DIR)/$*/parasitics/$(RESISTANCE_VIEW_$*).spef --out $@

$(RESISTANCE_DIR)/corners.tsv: $(RESISTANCE_DIR)/spef_max.txt $(RESISTANCE_DIR)/spef_min.txt \
  $(RESISTANCE_DIR)/max_slow/summary.tsv $(RESISTANCE_DIR)/min_fast/summary.tsv scripts/resistance_corners.py
	@rm -f $@
	python3 scripts/resistance_corners.py table --dir $(RESISTANCE_DIR) --out $@

# power of both grades by cell class, and the workload's toggles a cycle, from
# their sign-off runs
POWER_BASE_RUN ?= build/signoff/aloe_dms
POWER_OTHER_RUN ?= build/signoff/aloe_dms_151mhz

.PHONY: power-compare
power-compare:
	python3 scripts/power_compare.py --base $(POWER_BASE_RUN) --other $(POWER_OTHER_RUN)

# nets above the flow's transition limit on sign-off's parasitics, traced to
# their source, in sign-off's timer at each corner and in the flow's at slow;
# both read the same views, parasitics and constraints
TRANSITION_DIR := $(RECORDS_DIR)/transitions
TRANSITION_PLACED_DEF ?= $(PLACED_DEF)

define transition_session
	@rm -rf $(TRANSITION_DIR)/$(3)_$(2)
	$(call records_env,func,$(2)) TRANSITION_TIMER=$(3) PLACED_DEF=$(TRANSITION_PLACED_DEF) \
	  $(1) -no_init -no_splash -threads $(RECORDS_THREADS) -exit scripts/transition_nets.tcl \
	  > $(RECORDS_DIR)/logs/transition_nets_$(3)_$(2).log 2>&1 \
	  || { tail -20 $(RECORDS_DIR)/logs/transition_nets_$(3)_$(2).log; exit 1; }
	@test -f $(TRANSITION_DIR)/$(3)_$(2)/summary.tsv || { tail -20 $(RECORDS_DIR)/logs/transition_nets_$(3)_$(2).log; exit 1; }
	@grep '^nets over' $(TRANSITION_DIR)/$(3)_$(2)/summary.tsv | sed 's/^/$(3) $(2): /'
endef

.PHONY: transition-nets
transition-nets: scripts/transition_nets.tcl scripts/records_session.tcl
	@test -f $(RECORDS_DEF) || { echo "no layout at $(RECORDS_DEF)"; exit 1; }
	@mkdir -p $(RECORDS_DIR)/logs
	$(call transition_session,$(RECORDS_TIMER),slow,signoff)
	$(call transition_session,$(RECORDS_TIMER),typ,signoff)
	$(call transition_session,$(RECORDS_TIMER),fast,signoff)
	$(call transition_session,$(OPENROAD_EXE),slow,flow)
