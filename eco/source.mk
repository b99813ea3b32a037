.PHONY: eco-source eco-synth eco-synth-check eco-bench eco-register-checks

# patched copy of rtl/ and tb/
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RUNS_FILE := eco/bench_runs.txt
ECO_STAMPS := $(ECO_DIR)/stamps
eco-source: $(ECO_DESIGN_JSON)

$(ECO_STAMPS)/source: FORCE
	$(call content_stamp,$(shell find rtl tb -type f | sort) $(ECO_PATCHES) eco/source.mk,$(ECO_PATCHES))

# patch would ask at a terminal about a missing file or a patch that looks
# reversed, so --forward --batch makes both a failure instead; --fuzz=0 keeps a
# hunk from landing on lines that only look like its context
$(ECO_STAMPS)/source.applied: $(ECO_STAMPS)/source
	rm -f $@
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)
	@for file in $(ECO_PATCHES); do \
	  echo "patch $$file"; \
	  patch -p1 --no-backup-if-mismatch --forward --batch --fuzz=0 -d $(ECO_SOURCE) < $$file || \
	    { echo "eco-source: FAILED, $$file does not apply"; exit 1; }; \
	done
	touch $@

# design description of the copy
$(ECO_STAMPS)/design: FORCE
	$(call content_stamp,$(DESIGN_JSON) scripts/eco_design.py $(wildcard $(ECO_RUNS_FILE)),$(ECO_SOURCE) $(wildcard $(ECO_RUNS_FILE)))

$(ECO_DESIGN_JSON): $(ECO_STAMPS)/design $(ECO_STAMPS)/source.applied
	python3 scripts/eco_design.py $(DESIGN_JSON) $(ECO_SOURCE) $(ECO_RUNS_FILE) $@

# synthesis of the copy, held to the release's own
ECO_REFERENCE_SYNTH_DIR ?= $(BUILD)/synth
ECO_EXACT_COUNTS := registers macros
# a small change of the rtl moves synthesis's result as a whole, and the
# buffers are left to layout, so only the registers and macros are held exactly
ECO_NEAR_COUNTS := cells logic_cells area_um2
ECO_COUNT_MARGIN := 1
ECO_KEPT_PREFIX := u_registers.

eco-synth: eco-source
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR)
	@$(MAKE) --no-print-directory eco-synth-check

eco_registers = grep -oE '^ *sg13g2_s?df[a-z0-9_]* +\\?$(subst .,\.,$(ECO_KEPT_PREFIX))[^ ]*' $(1) | awk '{ print $$2 }' | sort

eco-synth-check:
	@for file in $(ECO_REFERENCE_SYNTH_DIR)/counts.txt $(ECO_REFERENCE_SYNTH_DIR)/$(DESIGN).v \
	  $(ECO_SYNTH_DIR)/counts.txt $(ECO_NETLIST); do \
	  test -f $$file || { echo "eco-synth-check: FAILED, $$file is missing"; exit 1; }; \
	done
	@awk -v exact=' $(ECO_EXACT_COUNTS) ' -v near=' $(ECO_NEAR_COUNTS) ' -v margin=$(ECO_COUNT_MARGIN) ' \
	  FNR == NR { release[$$1] = $$2; order[++count] = $$1; next } \
	  { revised[$$1] = $$2 } \
	  END { \
	    printf "%-16s %12s %12s\n", "count", "release", "revision 2"; \
	    for (i = 1; i <= count; i++) { \
	      name = order[i]; \
	      printf "%-16s %12s %12s\n", name, release[name], revised[name]; \
	      if (index(exact, " " name " ")) limit = 0; \
	      else if (index(near, " " name " ")) limit = release[name] * margin / 100; \
	      else continue; \
	      if (!(name in revised) || revised[name] - release[name] > limit || release[name] - revised[name] > limit) { \
	        print "  " name " differs by more than " limit; failed = 1 \
	      } \
	    } \
	    exit failed \
	  }' $(ECO_REFERENCE_SYNTH_DIR)/counts.txt $(ECO_SYNTH_DIR)/counts.txt || \
	  { echo "eco-synth-check: FAILED, the counts of $(ECO_SYNTH_DIR) are not near those of $(ECO_REFERENCE_SYNTH_DIR)"; exit 1; }
	@$(call eco_registers,$(ECO_REFERENCE_SYNTH_DIR)/$(DESIGN).v) > $(ECO_SYNTH_DIR)/release_registers.txt
	@$(call eco_registers,$(ECO_NETLIST)) > $(ECO_SYNTH_DIR)/kept_registers.txt
	@test -s $(ECO_SYNTH_DIR)/release_registers.txt || \
	  { echo "eco-synth-check: FAILED, no register under $(ECO_KEPT_PREFIX) in the release netlist"; exit 1; }
	@if ! cmp -s $(ECO_SYNTH_DIR)/release_registers.txt $(ECO_SYNTH_DIR)/kept_registers.txt; then \
	  diff $(ECO_SYNTH_DIR)/release_registers.txt $(ECO_SYNTH_DIR)/kept_registers.txt | grep '^[<>]' | head -n 20; \
	  echo "eco-synth-check: FAILED, the registers under $(ECO_KEPT_PREFIX) differ from the release's"; exit 1; \
	fi
	@echo "eco-synth-check: counts near the release's, its $$(wc -l < $(ECO_SYNTH_DIR)/kept_registers.txt) registers under $(ECO_KEPT_PREFIX) kept"

# testbench and register checks on the copy; the bench's own cells and files
# are read from the copy, after eco-source has written it
ECO_BENCH_CELLS = $(shell find $(ECO_SOURCE)/tb/cells -name '*.v' | sort)
ECO_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN_JSON)"))["bench"]["files"]))')

eco-bench: eco-source
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(ECO_DESIGN_JSON) BENCH_DIR=$(ECO_DIR)/bench \
	  BENCH_CELLS='$(ECO_BENCH_CELLS)'

eco-register-checks: eco-source
	$(MAKE) --no-print-directory register-checks DESIGN_JSON=$(ECO_DESIGN_JSON) \
	  BENCH_DIR=$(ECO_DIR)/register_checks BENCH_RUNS=$(ECO_DIR)/register_checks/runs.txt \
	  BENCH_FILES='$(ECO_SOURCE)/tb/aloe_registers_checks.sv $(ECO_BENCH_FILES)' BENCH_CELLS='$(ECO_BENCH_CELLS)'
