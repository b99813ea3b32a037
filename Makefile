DESIGN := aloe_dms
THREADS := 8

# the speed grade, one sign-off level each, with its own design description and
# build folder: aloe_dms (126 MHz) or aloe_dms_151mhz (151.2 MHz)
GRADES := aloe_dms aloe_dms_151mhz
GRADE ?= aloe_dms
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is none of $(GRADES))
endif
DESIGN_JSON := $(if $(filter aloe_dms,$(GRADE)),design.json,designs/$(GRADE).json)
BUILD ?= $(if $(filter aloe_dms,$(GRADE)),build,build/$(GRADE))
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# sizing parameter, left to the rtl default unless given
DIRECTIONS ?=
TOP_PARAMETERS := $(if $(DIRECTIONS),DIRECTIONS=$(DIRECTIONS))

SDC_FUNC := flow/constraints/aloe_dms_func.sdc
SDC_SHIFT := flow/constraints/aloe_dms_shift.sdc
SDC_SYNTH := flow/constraints/aloe_dms_synth.sdc
SIGNOFF_CONFIG := signoff/$(GRADE).toml

design_json = $(shell python3 -c 'import json; design = json.load(open("$(DESIGN_JSON)")); print($(1))')

# the pixel clock's period, given once in the grade's design description, and
# read by both modes' constraints from the environment
export PIX_PERIOD := $(call design_json,[c["period_ns"] for c in design["clocks"] if c["port"] == "pix_clk"][0])
RTL_FILES := $(wildcard $(call design_json," ".join(design["files"])))
BENCH_TOP := $(call design_json,design["bench"]["top"])
BENCH_FILES := $(call design_json," ".join(design["bench"]["files"]))
BENCH_CELLS := $(wildcard tb/cells/*.v)

.PHONY: all platform synth eqcheck bench register-checks early directions check-macros check-generated test signoff-bench signoff-mutants signoff-layout signoff signoff-all \
  clean FORCE
all: synth

include tools/tools.mk

# A stamp holds the hash of its stage's inputs and is rewritten only when their content
# changes, so a stage is redone on new content and never on a new date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) ; echo '$(2)' ; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

# technology set-up
PLATFORM_DIR := $(BUILD)/platform
platform: $(PLATFORM_DIR)/platform.mk

$(BUILD)/stamps/platform: FORCE
	$(call content_stamp,flow/platform/make_platform.tcl,$(PDK_ROOT) $(FLOW_HOME))

$(PLATFORM_DIR)/platform.mk: $(BUILD)/stamps/platform
	tclsh flow/platform/make_platform.tcl $(PLATFORM_DIR)

include $(PLATFORM_DIR)/platform.mk

# synthesis
SYNTH_DIR ?= $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC_FUNC) $(SDC_SYNTH) $(SLOW_LIB_FILES) $(TECH_LEF) $(SC_LEF) tools/synth.tcl tools/tools.mk,$(RTL_FILES) $(TOP_PARAMETERS) pix_period=$(PIX_PERIOD))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(run_synthesis)

# layout, floorplan to GDS
include flow/layout.mk
LAST_NETLIST ?= $(NETLIST)
PLACED_DEF ?= $(BUILD)/layout/placed.def
FINAL_NETLIST ?= $(VIEWS_DIR)/$(DESIGN).v
include tests/netlist.mk
include flow/records.mk

# cell counts at each accepted DIRECTIONS value
DIRECTIONS_VALUES := 4 8 12
directions:
	@for value in $(DIRECTIONS_VALUES); do \
	  $(MAKE) --no-print-directory synth DIRECTIONS=$$value SYNTH_DIR=$(BUILD)/directions/$$value || exit 1; \
	done
	@printf '%-12s %-12s %-12s\n' DIRECTIONS logic_cells cells
	@for value in $(DIRECTIONS_VALUES); do \
	  printf '%-12s %-12s %-12s\n' $$value \
	    $$(awk '$$1 == "logic_cells" { print $$2 }' $(BUILD)/directions/$$value/counts.txt) \
	    $$(awk '$$1 == "cells" { print $$2 }' $(BUILD)/directions/$$value/counts.txt); \
	done

# equivalence of the last netlist with the rtl, in two steps: the rtl against
# the synthesized netlist, then that against the last netlist register by
# register; the direct proof took 12 to 18 minutes and once ran out of its
# 30, the two steps about two
EQUIVALENCE_NETLIST ?= $(lastword $(NETLIST) $(wildcard $(LAST_NETLIST) $(FINAL_NETLIST)))
EQUIVALENCE_HINTS ?= $(SYNTH_DIR)/hints
EQUIVALENCE_DIR ?= $(BUILD)/eqcheck
EQUIVALENCE_BUDGET := 1800
EQUIVALENCE_STEPS ?= rtl layout
eqcheck: $(EQUIVALENCE_DIR)/proved

$(EQUIVALENCE_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(NETLIST) $(EQUIVALENCE_NETLIST) $(RTL_FILES) $(SLOW_LIB_FILES) tools/eqcheck.sh \
	  tools/eqcheck_job.yaml tools/eqcheck_layout_job.yaml tools/inner_port.tcl tools/tools.mk,$(EQUIVALENCE_NETLIST) $(TOP_PARAMETERS) $(EQUIVALENCE_STEPS))

$(EQUIVALENCE_DIR)/proved: $(EQUIVALENCE_DIR)/inputs.sha256 $(NETLIST) $(EQUIVALENCE_NETLIST)
	rm -f $@
	$(call run_equivalence,$(NETLIST),$(EQUIVALENCE_NETLIST),$(EQUIVALENCE_HINTS))
	touch $@

# the second step on a copy of the last netlist with one gate changed, which
# must end as not equivalent (exit code 1, not a proof that ran out of time)
EQUIVALENCE_CASE_DIR := $(BUILD)/equivalence_case

.PHONY: equivalence-case
equivalence-case:
	@mkdir -p $(EQUIVALENCE_CASE_DIR)
	python3 tests/cases/swap_netlist_gate.py $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_CASE_DIR)/netlist.v
	@if $(MAKE) --no-print-directory eqcheck EQUIVALENCE_NETLIST=$(EQUIVALENCE_CASE_DIR)/netlist.v \
	  EQUIVALENCE_DIR=$(EQUIVALENCE_CASE_DIR)/proof EQUIVALENCE_STEPS=layout > $(EQUIVALENCE_CASE_DIR)/make.log 2>&1; then \
	  echo "equivalence-case: FAILED, the changed gate passed"; exit 1; \
	fi
	@grep -qx 1 $(EQUIVALENCE_CASE_DIR)/proof/job/layout/status 2>/dev/null || \
	  { tail -n 5 $(EQUIVALENCE_CASE_DIR)/make.log; echo "equivalence-case: FAILED, no difference found"; exit 1; }
	@echo "equivalence-case: the changed gate was caught"

# testbench in the simulator, one run for each entry of the design description
BENCH_DIR := $(BUILD)/bench
BENCH_RUNS := $(BENCH_DIR)/runs.txt
bench:
	@mkdir -p $(BENCH_DIR)
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' > $(BENCH_RUNS)
	$(run_bench)

# the register file's own assertions, bound to it, on the runs that reset and write
register-checks: BENCH_DIR := $(BUILD)/register_checks
register-checks: BENCH_RUNS = $(BENCH_DIR)/runs.txt
register-checks: BENCH_FILES := tb/aloe_registers_checks.sv $(BENCH_FILES)
register-checks:
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' +test=settings_race "+test=resets,test_mode" +test=reset_sweep > $(BENCH_RUNS)
	$(run_bench)

# sign-off constraints and taps on the placed design
early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# the withdrawn SRAM shape in any netlist, DEF or GDS that the flow has written
check-macros:
	scripts/check_no_withdrawn_macro $(sort $(wildcard $(NETLIST) $(LAST_NETLIST) $(FINAL_NETLIST) $(PLACED_DEF) $(LAYOUT_OUTPUTS)))

# each step in turn, then every one that failed
define run_steps
	@failed=""; \
	for step in $(1); do \
	  echo "== $$step $$(date +%T)"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "all steps passed"
endef

# the steps that $(1) names for every grade side by side ($(1)_GRADE where a
# grade has its own), each into a log of its own that is shown once all have
# ended
GRADE_LOGS := build/grades
define run_grades
	@mkdir -p $(GRADE_LOGS); \
	for grade in $(GRADES); do \
	  { $(MAKE) --no-print-directory GRADE=$$grade grade-steps STEP_SET=$(1) > $(GRADE_LOGS)/$$grade.log 2>&1; \
	    echo $$? > $(GRADE_LOGS)/$$grade.status; } & \
	done; \
	wait; \
	failed=""; \
	for grade in $(GRADES); do \
	  echo "==== $$grade"; cat $(GRADE_LOGS)/$$grade.log; \
	  [ "$$(cat $(GRADE_LOGS)/$$grade.status)" = 0 ] || failed="$$failed $$grade"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed grades:$$failed"; exit 1; fi
endef

.PHONY: grade-steps
grade-steps:
	$(call run_steps,$(or $($(STEP_SET)_$(GRADE)),$($(STEP_SET))))

# the direction tables in the rtl and the documents, and each grade's design
# description, against their generators
check-generated:
	python3 scripts/direction_terms.py --check
	python3 scripts/grade_design.py --check

# continuous integration: the grade-free checks once, both grades' layouts
# side by side, then the checks that hold one grade to the other
LAYOUT_TEST_TARGET ?= views
SIGNOFF_LAYOUT_CHECKS := placement,macros,grid,routing,slack
COMMON_TEST_STEPS := check-generated signoff-bench register-checks signoff-mutants
GRADE_TEST_STEPS := synth $(LAYOUT_TEST_TARGET) eqcheck equivalence-case early check-macros check-tm2 scan-sim xcheck \
  signoff-layout
LAST_TEST_STEPS := check-floorplan-grades check-floorplan-cases check-fill-cases
# the metal fill and the kit's decks are left to make signoff, so the views and
# the TopMetal2 check here take the unfilled gds, which the fill never changes
# on TopMetal2
test: export VIEW_UNFILLED = 1
test:
	@failed=""; \
	$(MAKE) --no-print-directory test-common || failed="$$failed test-common"; \
	$(MAKE) --no-print-directory test-grades || failed="$$failed test-grades"; \
	$(MAKE) --no-print-directory test-last || failed="$$failed test-last"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "test passed"

.PHONY: test-common test-grades test-last
test-common:
	$(call run_steps,$(COMMON_TEST_STEPS))

test-grades:
	$(call run_grades,GRADE_TEST_STEPS)

test-last:
	$(call run_steps,$(LAST_TEST_STEPS))

# each grade's floorplan, and its abstract against the 126 MHz grade's
.PHONY: check-floorplan-grades
check-floorplan-grades:
	@for grade in $(GRADES); do $(MAKE) --no-print-directory GRADE=$$grade check-floorplan || exit 1; done

# each partial run has a folder of its own, since a run empties its folder first
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

signoff-mutants:
	signoff run $(SIGNOFF_CONFIG) --only coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/mutants

# illegal macros, unconnected supplies, unrouted nets and negative slack in the routed layout
signoff-layout:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_LAYOUT_CHECKS) --out $(BUILD)/signoff/layout

# both grades rebuilt side by side and signed off in full, one whole sign-off
# run at a time, with the project's own checks beside them
SIGNOFF_LAYOUT_STEPS := synth views eqcheck
SIGNOFF_STEPS := signoff-grades check-floorplan-grades check-macros-grades check-tm2-grades \
  check-fill-cases scan-sim-grades xcheck-grades
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-layouts || failed="$$failed signoff-layouts"; \
	$(MAKE) --no-print-directory signoff-checks || failed="$$failed signoff-checks"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "signoff steps passed"

.PHONY: signoff-layouts signoff-checks
signoff-layouts:
	$(call run_grades,SIGNOFF_LAYOUT_STEPS)

signoff-checks:
	$(call run_steps,$(SIGNOFF_STEPS))

SIGNOFF_RUN_OPTIONS ?=
signoff-all:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RUN_OPTIONS)

.PHONY: signoff-grades check-macros-grades check-tm2-grades scan-sim-grades xcheck-grades
signoff-grades: GRADE_STEP = signoff-all
check-macros-grades check-tm2-grades scan-sim-grades xcheck-grades: GRADE_STEP = $(patsubst %-grades,%,$@)
signoff-grades check-macros-grades check-tm2-grades scan-sim-grades xcheck-grades:
	@failed=""; \
	for grade in $(GRADES); do \
	  echo "== $(GRADE_STEP) $$grade $$(date +%T)"; \
	  $(MAKE) --no-print-directory GRADE=$$grade $(GRADE_STEP) || failed="$$failed $$grade"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

clean:
	rm -rf $(BUILD)/synth $(BUILD)/directions $(BUILD)/eqcheck $(BUILD)/bench $(BUILD)/stamps $(PLATFORM_DIR)

FORCE:
