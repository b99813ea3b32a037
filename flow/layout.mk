LAYOUT_DIR ?= $(BUILD)/layout
PLACED_DEF := $(LAYOUT_DIR)/placed.def
LAST_NETLIST := $(LAYOUT_DIR)/placed.v
FINAL_DEF := $(LAYOUT_DIR)/$(DESIGN)_final.def
FINAL_GDS := $(LAYOUT_DIR)/$(DESIGN).gds
UNFILLED_GDS := $(LAYOUT_DIR)/$(DESIGN)_unfilled.gds
LAYOUT_OUTPUTS := $(LAYOUT_DIR)/floorplan.def $(PLACED_DEF) $(LAST_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
OPENROAD_EXE ?= openroad
STAGE_THREADS := 4
ROUTE_THREADS := 8
PICTURE := doc/images/placement.png
LAYOUT_PICTURE := doc/images/layout.png

LAYOUT_ENV := LAYOUT_NETLIST=$(NETLIST) LAYOUT_SDC='$(SDC_FUNC)' LAYOUT_DIR=$(LAYOUT_DIR) \
  LAYOUT_THREADS=$(STAGE_THREADS) PLATFORM_DIR=$(PLATFORM_DIR)
PLATFORM_VIEWS := $(PLATFORM_DIR)/platform.tcl $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)
PLATFORM_TIMING := $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(SETRC_FILE)

# one stage: script, thread count where it differs, log, and the log's tail when
# it fails, with its database removed so that a half-done stage is not taken as done
define run_stage
	@mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) LAYOUT_THREADS=$(or $(2),$(STAGE_THREADS)) $(OPENROAD_EXE) -no_init -no_splash \
	  -threads $(or $(2),$(STAGE_THREADS)) -exit flow/$(1).tcl \
	  > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -30 $(LAYOUT_DIR)/$(1).log; rm -f $(LAYOUT_DIR)/$(1).odb; exit 1; }
endef

.PHONY: floorplan pdn place cts route finish views eco picture check-floorplan check-floorplan-cases

floorplan: $(LAYOUT_DIR)/floorplan.odb
pdn: $(LAYOUT_DIR)/pdn.odb
place: $(LAYOUT_DIR)/place.odb
cts: $(LAYOUT_DIR)/cts.odb
route: $(LAYOUT_DIR)/route.odb
eco: $(LAYOUT_DIR)/eco.odb
finish: $(LAYOUT_DIR)/finish.odb

# outline, macros, keep-outs, pins and the scan swap
$(LAYOUT_DIR)/floorplan.inputs: $(NETLIST) FORCE
	$(call content_stamp,$(NETLIST) flow/settings.tcl flow/floorplan.tcl flow/pins.tcl flow/pin_order \
	  flow/scan.tcl $(PLATFORM_VIEWS) $(PLATFORM_TIMING),$(NETLIST) pix_period=$(PIX_PERIOD))

$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/floorplan.inputs
	$(call run_stage,floorplan)
	@grep '^starting utilization' $(LAYOUT_DIR)/floorplan.log

# power grid
$(LAYOUT_DIR)/pdn.inputs: $(LAYOUT_DIR)/floorplan.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/floorplan.odb flow/settings.tcl flow/pdn.tcl $(PLATFORM_VIEWS),)

$(LAYOUT_DIR)/pdn.odb: $(LAYOUT_DIR)/pdn.inputs
	$(call run_stage,pdn)

# placement with the scan chains stitched, its timing and one global route
GRADIENT_TILE_ROWS ?= 0
export GRADIENT_TILE_ROWS
$(LAYOUT_DIR)/place.inputs: $(LAYOUT_DIR)/pdn.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/pdn.odb flow/settings.tcl flow/place.tcl flow/scan.tcl flow/spares.tcl \
	  flow/gradient_groups.tcl $(SDC_FUNC) $(PLATFORM_VIEWS) $(PLATFORM_TIMING),tiles=$(GRADIENT_TILE_ROWS))

$(LAYOUT_DIR)/place.odb: $(LAYOUT_DIR)/place.inputs
	$(call run_stage,place)
	@cat $(LAYOUT_DIR)/place_summary.txt $(LAYOUT_DIR)/spares_summary.txt

$(PLACED_DEF) $(LAST_NETLIST): $(LAYOUT_DIR)/place.odb

# clock trees, the sram branch and timing repair
$(LAYOUT_DIR)/cts.inputs: $(LAYOUT_DIR)/place.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/place.odb flow/settings.tcl flow/cts.tcl \
	  $(SDC_FUNC) $(PLATFORM_VIEWS) $(PLATFORM_TIMING),)

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/cts.inputs
	$(call run_stage,cts)
	@cat $(LAYOUT_DIR)/cts_summary.txt

# global and detailed routes with antenna repair
$(LAYOUT_DIR)/route.inputs: $(LAYOUT_DIR)/cts.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/cts.odb flow/settings.tcl flow/route.tcl \
	  $(SDC_FUNC) $(PLATFORM_VIEWS) $(PLATFORM_TIMING),)

$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/route.inputs
	$(call run_stage,route,$(ROUTE_THREADS))
	@cat $(LAYOUT_DIR)/route_summary.txt

# the timing and limit eco on the routed database, against sign-off's
# parasitics if ECO_SPEF_DIR names them, else the routing stage's extraction
ECO_SPEF_DIR ?=
$(LAYOUT_DIR)/eco.inputs: $(LAYOUT_DIR)/route.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/route.odb $(LAYOUT_DIR)/route.spef flow/settings.tcl flow/eco.tcl \
	  $(SDC_FUNC) $(PLATFORM_VIEWS) $(PLATFORM_TIMING) $(wildcard $(ECO_SPEF_DIR)/*.spef),)

$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/eco.inputs
	@mkdir -p $(LAYOUT_DIR)/eco
	$(LAYOUT_ENV) ECO_SPEF_DIR=$(ECO_SPEF_DIR) LAYOUT_THREADS=$(ROUTE_THREADS) $(OPENROAD_EXE) -no_init -no_splash \
	  -threads $(ROUTE_THREADS) -exit flow/eco.tcl > $(LAYOUT_DIR)/eco/eco.log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/eco/eco.log; rm -f $(LAYOUT_DIR)/eco.odb; exit 1; }
	@cat $(LAYOUT_DIR)/eco/eco_summary.txt

# filler cells, the final database and def, and the gds before metal fill
$(LAYOUT_DIR)/finish.inputs: $(LAYOUT_DIR)/eco.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/eco.odb flow/settings.tcl flow/finish.tcl flow/merge_gds.py \
	  $(PLATFORM_VIEWS) $(GDS_FILES) $(GDS_LAYER_MAP),)

$(LAYOUT_DIR)/finish.odb: $(LAYOUT_DIR)/finish.inputs
	$(call run_stage,finish)
	@tail -1 $(LAYOUT_DIR)/finish.log

$(FINAL_DEF) $(UNFILLED_GDS): $(LAYOUT_DIR)/finish.odb

include flow/fill.mk

include flow/views.mk

picture: $(PLACED_DEF)
	@mkdir -p $(dir $(PICTURE))
	$(LAYOUT_ENV) PICTURE=$(PICTURE) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit \
	  flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 || { tail -30 $(LAYOUT_DIR)/picture.log; exit 1; }
	@ls -l $(PICTURE)

# each gradient direction's cells in a colour of its own, on the placed design
GRADIENT_PICTURE ?= doc/images/gradient$(RECORD_SUFFIX).png
.PHONY: gradient-picture
gradient-picture: $(LAYOUT_DIR)/place.odb
	$(LAYOUT_ENV) GROUPS_DB=place.odb GROUPS_OUT=$(LAYOUT_DIR)/gradient_groups.txt $(OPENROAD_EXE) -no_init -no_splash \
	  -exit scripts/gradient_groups.tcl > $(LAYOUT_DIR)/gradient_groups.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/gradient_groups.log; exit 1; }
	@grep '^direction' $(LAYOUT_DIR)/gradient_groups.log
	klayout -zz -rd groups_file=$(LAYOUT_DIR)/gradient_groups.txt -rd png_file=$(GRADIENT_PICTURE) -rd width=500 \
	  -r scripts/gradient_picture.py

# the final layout from its gds, every layer in the kit's colours
.PHONY: layout-picture
layout-picture: $(FINAL_GDS)
	@mkdir -p $(dir $(LAYOUT_PICTURE))
	klayout -zz -rd gds_file=$(FINAL_GDS) -rd layer_props=$(KLAYOUT_LAYER_FILE) -rd png_file=$(LAYOUT_PICTURE) \
	  -rd width=600 -r flow/layout_picture.py
	@ls -l $(LAYOUT_PICTURE)

# one spare cluster among the cells, and the metal3 and metal4 fill round it
SPARE_PICTURE := doc/images/layout_spares.png
FILL_PICTURE := doc/images/layout_fill.png
SPARE_WINDOW = $$(awk '$$1 == "loop" { printf "%.2f %.2f %.2f %.2f", $$2 - 36, $$3 - 24, $$2 + 36, $$3 + 24 }' \
  $(LAYOUT_DIR)/spare_clusters.txt)
.PHONY: spare-picture
spare-picture: $(FINAL_DEF) $(FINAL_GDS)
	@mkdir -p $(dir $(SPARE_PICTURE))
	$(LAYOUT_ENV) PICTURE=$(SPARE_PICTURE) PICTURE_WINDOW="$(SPARE_WINDOW)" QT_QPA_PLATFORM=offscreen openroad \
	  -no_init -no_splash -gui -exit flow/spare_picture.tcl > $(LAYOUT_DIR)/spare_picture.log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/spare_picture.log; exit 1; }
	klayout -zz -rd gds_file=$(FINAL_GDS) -rd layer_props=$(KLAYOUT_LAYER_FILE) -rd png_file=$(FILL_PICTURE) \
	  -rd width=600 -rd window="$$(echo $(SPARE_WINDOW) | tr ' ' ,)" -rd layers=30/0,30/22,50/0,50/22 \
	  -r flow/layout_picture.py
	@ls -l $(SPARE_PICTURE) $(FILL_PICTURE)

# setup and hold by class of path on one stage's database, in each mode:
# stage paths by unit, sram reads and inputs, the stabilizer loop, port groups
# and crossings, with the sram clock's lead once the tree stands
CLASS_DB ?= cts.odb
CLASS_SPEF ?=
.PHONY: timing-classes
timing-classes:
	@for mode in func shift; do \
	  $(LAYOUT_ENV) CLASS_DB=$(CLASS_DB) CLASS_SPEF=$(CLASS_SPEF) CLASS_MODE=$$mode CLASS_OUT=$(LAYOUT_DIR)/classes_$(basename $(CLASS_DB))_$$mode.txt \
	    $(OPENROAD_EXE) -no_init -no_splash -threads $(STAGE_THREADS) -exit scripts/timing_classes.tcl \
	    > $(LAYOUT_DIR)/classes_$$mode.log 2>&1 || { tail -20 $(LAYOUT_DIR)/classes_$$mode.log; exit 1; }; \
	  cat $(LAYOUT_DIR)/classes_$(basename $(CLASS_DB))_$$mode.txt; \
	done

# the placed design against the floorplan and scan targets
CHECK_FLOORPLAN = $(LAYOUT_ENV) $(OPENROAD_EXE) -no_init -no_splash -threads $(STAGE_THREADS) -exit \
  scripts/check_floorplan.tcl

# every grade's abstract must equal the 126 MHz grade's, so that the chip can
# take either; that grade's views are built first
REFERENCE_LEF := build/layout/views/aloe_dms.lef

check-floorplan:
	$(CHECK_FLOORPLAN)
ifneq ($(GRADE),aloe_dms)
	python3 scripts/compare_lef.py $(REFERENCE_LEF) $(VIEWS_DIR)/$(DESIGN).lef
endif

# each bad case must make the check fail
check-floorplan-cases:
	@for case in tests/cases/floorplan_*.tcl; do \
	  CHECK_CASE=$$case $(CHECK_FLOORPLAN) > $(LAYOUT_DIR)/check_case.log 2>&1; \
	  if grep -q '^FAILED' $(LAYOUT_DIR)/check_case.log; then \
	    grep '^FAIL ' $(LAYOUT_DIR)/check_case.log | sed "s|^|$$case: |"; \
	  else \
	    echo "$$case: not caught"; tail -5 $(LAYOUT_DIR)/check_case.log; exit 1; \
	  fi; \
	done
	@python3 tests/cases/lef_moved_pin.py $(REFERENCE_LEF) $(LAYOUT_DIR)/lef_moved_pin.lef > /dev/null
	@python3 scripts/compare_lef.py $(REFERENCE_LEF) $(LAYOUT_DIR)/lef_moved_pin.lef > $(LAYOUT_DIR)/check_lef_case.log; \
	if [ $$? -eq 1 ] && [ $$(grep -c '^FAIL ' $(LAYOUT_DIR)/check_lef_case.log) -eq 1 ] \
	  && grep -q '^FAIL lef pin raw_data\[0\] ' $(LAYOUT_DIR)/check_lef_case.log; then \
	  grep '^FAIL ' $(LAYOUT_DIR)/check_lef_case.log | sed 's|^|tests/cases/lef_moved_pin.py: |'; \
	else \
	  echo "tests/cases/lef_moved_pin.py: not caught"; cat $(LAYOUT_DIR)/check_lef_case.log; exit 1; \
	fi

# utilization, and clock skew and insertion delay at registers and macros for
# each clock and corner, on the final layout
.PHONY: report-clocks
report-clocks: $(LAYOUT_DIR)/finish.odb
	$(LAYOUT_ENV) $(OPENROAD_EXE) -no_init -no_splash -threads $(STAGE_THREADS) -exit scripts/report_clocks.tcl \
	  > $(LAYOUT_DIR)/report_clocks.log 2>&1 || { tail -30 $(LAYOUT_DIR)/report_clocks.log; exit 1; }
	@cat $(LAYOUT_DIR)/clocks.rpt

# the kit's TM2.bR on the gds, where no TopMetal2 may be drawn at all
.PHONY: check-tm2 check-tm2-cases
check-tm2: $(VIEW_GDS)
	python3 scripts/check_tm2_spacing.py $(VIEW_GDS) --top $(DESIGN)

# the bad case holds one wide line too near a narrow one, and three pairs that
# keep the rule by space, run length or width
check-tm2-cases:
	@mkdir -p $(LAYOUT_DIR); \
	python3 scripts/check_tm2_spacing.py tests/cases/tm2_wide_line_spacing.txt > $(LAYOUT_DIR)/check_tm2_case.log; \
	if grep -qx 'TM2.bR violations 1' $(LAYOUT_DIR)/check_tm2_case.log; then \
	  echo "tests/cases/tm2_wide_line_spacing.txt: caught"; \
	else \
	  echo "tests/cases/tm2_wide_line_spacing.txt: not caught"; cat $(LAYOUT_DIR)/check_tm2_case.log; exit 1; \
	fi
