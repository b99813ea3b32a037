# revision 2: the register map change as patches on a copy of the release
# 1.3 sources, and the metal-only change of each grade's final layout
ECO_NAME := eco1
ECO_LEVEL := $(GRADE)_$(ECO_NAME)
ECO_DIR := $(BUILD)/$(ECO_NAME)
ECO_SOURCE := $(ECO_DIR)/source
ECO_DESIGN_JSON := $(ECO_DIR)/design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_LAYOUT_DIR := $(ECO_DIR)/layout

-include eco/source.mk
-include eco/fill.mk

# the release database that the change starts from, held to the final def of
# release 1.3 so that no stage of the flow can have moved under it
ECO_BASE_SHA256_aloe_dms := 484e48f6086041ff6834bb7c53f3ed40f6b31fb654ba54983dd3474276291fe4
ECO_BASE_SHA256_aloe_dms_151mhz := 3c496e2c5c074d80fc1b8dc891b2b4127742e1e11614e59bffa52c6b243379e7
ECO_BASE_NETLIST := $(ECO_DIR)/base.v
ECO_CONNECTIONS := eco/connections_$(GRADE).txt
ECO_FOUND_CONNECTIONS := $(ECO_DIR)/connections.txt
ECO_FINAL_DEF := $(ECO_LAYOUT_DIR)/$(DESIGN)_final.def
ECO_UNFILLED_GDS := $(ECO_LAYOUT_DIR)/$(DESIGN)_unfilled.gds
ECO_ENV = $(LAYOUT_ENV) ECO_LAYOUT_DIR=$(ECO_LAYOUT_DIR) ECO_BASE_NETLIST=$(ECO_BASE_NETLIST)

.PHONY: eco-base eco-connections eco-layout
eco-base: $(FINAL_DEF)
	@echo "$(ECO_BASE_SHA256_$(GRADE))  $(FINAL_DEF)" | sha256sum --check --status || \
	  { echo "eco-base: FAILED, $(FINAL_DEF) is not release 1.3's ($(ECO_BASE_SHA256_$(GRADE)))"; exit 1; }
	@echo "eco-base: $(FINAL_DEF) is release 1.3's"

# the connection list, found anew on the release netlist and held to the
# committed one
$(ECO_DIR)/connections.inputs: $(LAYOUT_DIR)/finish.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/finish.odb $(FINAL_DEF) $(LAYOUT_DIR)/spare_clusters.txt flow/eco_netlist.tcl \
	  scripts/eco_connections.py $(SLOW_LIB_FILES),$(GRADE))

$(ECO_FOUND_CONNECTIONS): $(ECO_DIR)/connections.inputs
	@$(MAKE) --no-print-directory eco-base
	$(ECO_ENV) $(OPENROAD_EXE) -no_init -no_splash -exit flow/eco_netlist.tcl > $(ECO_DIR)/base_netlist.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/base_netlist.log; exit 1; }
	python3 scripts/eco_connections.py --netlist $(ECO_BASE_NETLIST) --liberty $(firstword $(SLOW_LIB_FILES)) \
	  --def $(FINAL_DEF) --clusters $(LAYOUT_DIR)/spare_clusters.txt --grade $(GRADE) --output $@.next
	mv -f $@.next $@

eco-connections: $(ECO_FOUND_CONNECTIONS)
	@diff -u $(ECO_CONNECTIONS) $(ECO_FOUND_CONNECTIONS) || \
	  { echo "eco-connections: FAILED, $(ECO_CONNECTIONS) is not what the query finds"; exit 1; }
	@echo "eco-connections: $(ECO_CONNECTIONS) is what the query finds"

# the change on the final database: spares connected, only the eco's nets
# routed, the def compared net by net with the release's
eco-layout: $(ECO_LAYOUT_DIR)/finish.odb

$(ECO_LAYOUT_DIR)/eco.inputs: $(LAYOUT_DIR)/finish.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/finish.odb $(FINAL_DEF) $(ECO_CONNECTIONS) flow/settings.tcl flow/metal_eco.tcl \
	  flow/metal_eco_finish.tcl flow/merge_gds.py scripts/join_eco_def.py scripts/compare_eco_def.py $(PLATFORM_VIEWS) $(GDS_FILES) $(GDS_LAYER_MAP),$(ECO_BASE_SHA256_$(GRADE)))

$(ECO_LAYOUT_DIR)/finish.odb: $(ECO_LAYOUT_DIR)/eco.inputs
	@$(MAKE) --no-print-directory eco-connections
	@mkdir -p $(ECO_LAYOUT_DIR)
	rm -f $@
	@rm -f $(ECO_LAYOUT_DIR)/join_skipped.txt; \
	for round in 1 2 3 4 5 6 7 8; do \
	  echo "branch routing, round $$round"; \
	  rm -f $(ECO_LAYOUT_DIR)/join_failed.txt; \
	  $(ECO_ENV) ECO_CONNECTIONS=$(ECO_CONNECTIONS) ECO_JOIN_SKIP=$(ECO_LAYOUT_DIR)/join_skipped.txt \
	    LAYOUT_THREADS=$(ROUTE_THREADS) $(OPENROAD_EXE) -no_init -no_splash -threads $(ROUTE_THREADS) \
	    -exit flow/metal_eco.tcl > $(ECO_LAYOUT_DIR)/eco_$$round.log 2>&1 \
	  && python3 scripts/join_eco_def.py $(FINAL_DEF) $(ECO_LAYOUT_DIR)/branches.def --nets $(ECO_LAYOUT_DIR)/eco_nets.txt \
	    --join $(ECO_LAYOUT_DIR)/join_pins.txt --output $(ECO_LAYOUT_DIR)/joined.def \
	  && $(ECO_ENV) LAYOUT_THREADS=$(ROUTE_THREADS) $(OPENROAD_EXE) -no_init -no_splash -threads $(ROUTE_THREADS) \
	    -exit flow/metal_eco_finish.tcl > $(ECO_LAYOUT_DIR)/eco_finish_$$round.log 2>&1 && exit 0; \
	  if [ ! -s $(ECO_LAYOUT_DIR)/join_failed.txt ] \
	    || ! grep -q 'branches to join elsewhere' $(ECO_LAYOUT_DIR)/eco_$$round.log $(ECO_LAYOUT_DIR)/eco_finish_$$round.log 2>/dev/null; then \
	    tail -20 $(ECO_LAYOUT_DIR)/eco_$$round.log $(ECO_LAYOUT_DIR)/eco_finish_$$round.log 2>/dev/null; \
	    cat $(ECO_LAYOUT_DIR)/eco_summary.txt 2>/dev/null; exit 1; \
	  fi; \
	  sed 's/^/  joined elsewhere: /' $(ECO_LAYOUT_DIR)/join_failed.txt; \
	  cat $(ECO_LAYOUT_DIR)/join_failed.txt >> $(ECO_LAYOUT_DIR)/join_skipped.txt; \
	done; \
	echo "eco: branches still unjoined after eight rounds"; exit 1
	@cat $(ECO_LAYOUT_DIR)/eco_summary.txt
	python3 scripts/compare_eco_def.py $(FINAL_DEF) $(ECO_FINAL_DEF) --nets $(ECO_LAYOUT_DIR)/eco_nets.txt \
	  --report $(ECO_LAYOUT_DIR)/def_compare.txt || { rm -f $@; exit 1; }

$(ECO_FINAL_DEF) $(ECO_UNFILLED_GDS): $(ECO_LAYOUT_DIR)/finish.odb
