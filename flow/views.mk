# hand-off views, one session for each corner and mode; each functional
# session writes its corner's parasitics, each slow session its mode's
# constraints, and the functional slow one the abstract, netlist and gds
VIEWS_DIR := $(LAYOUT_DIR)/views
VIEWS_WORK := $(LAYOUT_DIR)/views_work
VIEW_CORNERS := slow typ fast
FUNC_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
SHIFT_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_shift_$(corner).lib)

# the models met the block's own timing within 3 ps at every corner, the rest
# of the gap being the models' linear lookup between load points; 10 ps covers
# that and stays well inside the 50 ps hold uncertainty
VIEW_TOLERANCE := 0.010

# the filled gds, or the unfilled one where only the timing views matter
VIEW_GDS ?= $(if $(VIEW_UNFILLED),$(UNFILLED_GDS),$(FINAL_GDS))

.PHONY: check-views views-cases

views: $(FUNC_MODELS) $(SHIFT_MODELS)
	@$(MAKE) --no-print-directory check-views
	@ls $(VIEWS_DIR)

$(VIEWS_WORK)/inputs: $(LAYOUT_DIR)/finish.odb $(VIEW_GDS) FORCE
	$(call content_stamp,$(LAYOUT_DIR)/finish.odb $(VIEW_GDS) flow/settings.tcl flow/views.tcl \
	  $(SDC_FUNC) $(SDC_SHIFT) $(PLATFORM_VIEWS) $(SLOW_LIB_FILES) $(TYP_LIB_FILES) $(FAST_LIB_FILES) \
	  $(SETRC_FILE) $(RCX_RULES),)

# $(1) corner, $(2) mode, $(3) constraints
define write_views
	$(LAYOUT_ENV) VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_SDC=$(3) VIEW_GDS=$(VIEW_GDS) $(OPENROAD_EXE) -no_init -no_splash \
	  -threads $(STAGE_THREADS) -exit flow/views.tcl > $(VIEWS_WORK)/$(2)_$(1).log 2>&1 \
	  || { tail -30 $(VIEWS_WORK)/$(2)_$(1).log; rm -f $@; exit 1; }
endef

$(FUNC_MODELS): $(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_WORK)/inputs
	$(call write_views,$*,func,$(SDC_FUNC))

# the shift sessions read the parasitics of the functional ones
$(SHIFT_MODELS): $(VIEWS_DIR)/$(DESIGN)_shift_%.lib: $(VIEWS_DIR)/$(DESIGN)_%.lib
	$(call write_views,$*,shift,$(SDC_SHIFT))

# each model against the block's timing at its corner, and the abstract
# against the routed die
CHECK_VIEWS_TIMING = python3 scripts/check_views.py timing --cell $(DESIGN) --tolerance $(VIEW_TOLERANCE)

check-views:
	@failed=0; \
	for corner in $(VIEW_CORNERS); do \
	  for mode in func shift; do \
	    model=$(VIEWS_DIR)/$(DESIGN)_$$corner.lib; \
	    if [ $$mode = shift ]; then model=$(VIEWS_DIR)/$(DESIGN)_shift_$$corner.lib; fi; \
	    $(LAYOUT_ENV) VIEW_CORNER=$$corner VIEW_MODE=$$mode $(OPENROAD_EXE) -no_init -no_splash \
	      -threads $(STAGE_THREADS) -exit scripts/check_views.tcl > $(VIEWS_WORK)/check_$${mode}_$$corner.log 2>&1 \
	      || { echo "$$mode $$corner: timing failed, see $(VIEWS_WORK)/check_$${mode}_$$corner.log"; failed=1; continue; }; \
	    $(CHECK_VIEWS_TIMING) --lib $$model --report $(VIEWS_WORK)/ports_$${mode}_$$corner.rpt \
	      --sdc $(VIEWS_WORK)/ports_$${mode}_$$corner.sdc --title "$$mode $$corner" \
	      > $(VIEWS_WORK)/check_$${mode}_$$corner.txt || failed=1; \
	    grep -E '^(worst|FAIL)' $(VIEWS_WORK)/check_$${mode}_$$corner.txt | sed "s/^/$$mode $$corner: /"; \
	  done; \
	done; \
	python3 scripts/check_views.py abstract --lef $(VIEWS_DIR)/$(DESIGN).lef --def $(FINAL_DEF) \
	  --supply-layer TopMetal1 --obstructed Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 --forbidden TopMetal2 \
	  > $(VIEWS_WORK)/check_abstract.txt || failed=1; \
	sed 's/^/abstract: /' $(VIEWS_WORK)/check_abstract.txt; \
	if [ $$failed = 0 ]; then echo "check-views: PASSED"; else echo "check-views: FAILED"; exit 1; fi

# each bad case must make the check fail for its own reason
views-cases:
	@mkdir -p $(VIEWS_WORK)
	@$(CHECK_VIEWS_TIMING) --lib tests/cases/views_bad_model.lib --report tests/cases/views_ports.rpt \
	  --sdc tests/cases/views_ports.sdc --title "bad model" > $(VIEWS_WORK)/case_bad_model.txt; \
	if grep -q '^FAIL map_in_sof: setup off' $(VIEWS_WORK)/case_bad_model.txt \
	  && grep -q '^FAIL mv_sof: setup missing' $(VIEWS_WORK)/case_bad_model.txt; then \
	  grep '^FAIL ' $(VIEWS_WORK)/case_bad_model.txt | sed 's|^|tests/cases/views_bad_model.lib: |'; \
	else \
	  echo "tests/cases/views_bad_model.lib: not caught"; cat $(VIEWS_WORK)/case_bad_model.txt; exit 1; \
	fi
	@$(CHECK_VIEWS_TIMING) --lib tests/cases/views_bad_model.lib --report tests/cases/views_cut_report.rpt \
	  --sdc tests/cases/views_ports.sdc --title "cut report" > $(VIEWS_WORK)/case_cut_report.txt; \
	if grep -q '^FAIL cannot parse' $(VIEWS_WORK)/case_cut_report.txt; then \
	  grep '^FAIL ' $(VIEWS_WORK)/case_cut_report.txt | sed 's|^|tests/cases/views_cut_report.rpt: |'; \
	else \
	  echo "tests/cases/views_cut_report.rpt: not caught"; cat $(VIEWS_WORK)/case_cut_report.txt; exit 1; \
	fi

# the macro table of the memory map, from the final def and netlist
.PHONY: memory-map
memory-map: $(VIEWS_DIR)/$(DESIGN)_slow.lib
	python3 scripts/memory_map.py --def $(FINAL_DEF) --netlist $(VIEWS_DIR)/$(DESIGN).v --lef $(MACRO_LEFS) \
	  --update doc/memory_map.rst
