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
ECO_ENV = $(LAYOUT_ENV) ECO_LAYOUT_DIR=$(ECO_LAYOUT_DIR)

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
	$(ECO_ENV) ECO_NETLIST_OUT=$(ECO_BASE_NETLIST) $(OPENROAD_EXE) -no_init -no_splash -exit flow/eco_netlist.tcl \
	  > $(ECO_DIR)/base_netlist.log 2>&1 \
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
	rm -f $@ $(addprefix $(ECO_LAYOUT_DIR)/,$(DESIGN)_rejected.def branches.def joined.def join_pins.txt join_failed.txt \
	  join_skipped.txt tapped_boxes.txt branch_drc.rpt final_drc.rpt) $(ECO_LAYOUT_DIR)/eco_*.log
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

$(ECO_FINAL_DEF) $(ECO_UNFILLED_GDS) $(ECO_UPPER_REMOVED): $(ECO_LAYOUT_DIR)/finish.odb

# the eco's netlist, proved equal to the patched rtl in the two steps of
# release 1.3: the rtl against its synthesis, then that against the layout's
# netlist register by register; the proof's make is kept from the layout
# rules, which would rebuild the release from the patched synthesis
ECO_LAYOUT_NETLIST := $(ECO_LAYOUT_DIR)/$(DESIGN).v
ECO_EQUIVALENCE_DIR := $(ECO_DIR)/eqcheck

$(ECO_LAYOUT_NETLIST): $(ECO_LAYOUT_DIR)/finish.odb
	$(ECO_ENV) LAYOUT_DIR=$(ECO_LAYOUT_DIR) ECO_NETLIST_OUT=$@.next $(OPENROAD_EXE) -no_init -no_splash \
	  -exit flow/eco_netlist.tcl > $(ECO_LAYOUT_DIR)/netlist.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/netlist.log; exit 1; }
	mv -f $@.next $@

.PHONY: eco-equivalence
eco-equivalence: $(ECO_LAYOUT_NETLIST)
	@$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eqcheck DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  EQUIVALENCE_NETLIST=$(ECO_LAYOUT_NETLIST) EQUIVALENCE_DIR=$(ECO_EQUIVALENCE_DIR) -o $(ECO_LAYOUT_NETLIST)

# the bad case: the query's list without the ID change, applied to the
# release netlist, must end as not equivalent (exit code 1, not a proof that
# ran out of time)
ECO_EQUIVALENCE_CASE_DIR := $(ECO_DIR)/equivalence_case

.PHONY: eco-equivalence-case
eco-equivalence-case: $(ECO_FOUND_CONNECTIONS)
	@$(MAKE) --no-print-directory eco-synth
	@mkdir -p $(ECO_EQUIVALENCE_CASE_DIR)
	python3 scripts/eco_connections.py --without-id --netlist $(ECO_BASE_NETLIST) --liberty $(firstword $(SLOW_LIB_FILES)) \
	  --def $(FINAL_DEF) --clusters $(LAYOUT_DIR)/spare_clusters.txt --grade $(GRADE) \
	  --output $(ECO_EQUIVALENCE_CASE_DIR)/connections.txt
	python3 scripts/apply_connections.py $(ECO_BASE_NETLIST) $(ECO_EQUIVALENCE_CASE_DIR)/connections.txt \
	  $(ECO_EQUIVALENCE_CASE_DIR)/netlist.v
	@if $(MAKE) --no-print-directory eqcheck DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  EQUIVALENCE_NETLIST=$(ECO_EQUIVALENCE_CASE_DIR)/netlist.v EQUIVALENCE_DIR=$(ECO_EQUIVALENCE_CASE_DIR)/proof \
	  EQUIVALENCE_STEPS=layout > $(ECO_EQUIVALENCE_CASE_DIR)/make.log 2>&1; then \
	  echo "eco-equivalence-case: FAILED, the list without the ID change passed"; exit 1; \
	fi
	@grep -qx 1 $(ECO_EQUIVALENCE_CASE_DIR)/proof/job/layout/status 2>/dev/null || \
	  { tail -n 5 $(ECO_EQUIVALENCE_CASE_DIR)/make.log; echo "eco-equivalence-case: FAILED, no difference found"; exit 1; }
	@echo "eco-equivalence-case: the list without the ID change was caught"

# hand-off views of the change, made by the release's view rules on its
# database and gds, which are kept from being remade by those rules; the
# abstract must equal the release's
ECO_VIEWS_DIR := $(ECO_LAYOUT_DIR)/views
ECO_VIEW_GDS := $(if $(VIEW_UNFILLED),$(ECO_UNFILLED_GDS),$(ECO_LAYOUT_DIR)/$(DESIGN).gds)

.PHONY: eco-views
eco-views: $(ECO_LAYOUT_DIR)/finish.odb $(ECO_VIEW_GDS)
	$(MAKE) --no-print-directory views LAYOUT_DIR=$(ECO_LAYOUT_DIR) -o $(ECO_LAYOUT_DIR)/finish.odb -o $(ECO_VIEW_GDS) \
	  -o $(ECO_FINAL_DEF) -o $(ECO_UNFILLED_GDS)
	python3 scripts/compare_lef.py $(VIEWS_DIR)/$(DESIGN).lef $(ECO_VIEWS_DIR)/$(DESIGN).lef

# the project's own checks on the change: spares, withdrawn macro, TopMetal2,
# scan shift through the change's netlist, and the four-state check of the
# patched rtl
.PHONY: eco-checks eco-check-macros eco-check-tm2 eco-scan-sim eco-xcheck
eco-check-macros:
	scripts/check_no_withdrawn_macro $(ECO_FINAL_DEF) $(ECO_LAYOUT_NETLIST) $(ECO_VIEW_GDS)

eco-check-tm2:
	python3 scripts/check_tm2_spacing.py $(ECO_VIEW_GDS) --top $(DESIGN)

eco-scan-sim:
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_VIEWS_DIR)/$(DESIGN).v SCAN_SIM_LOG=$(ECO_DIR)/netlist_sim/scan_sim.log

eco-xcheck: eco-source
	$(MAKE) --no-print-directory xcheck DESIGN_JSON=$(ECO_DESIGN_JSON) XCHECK_LOG=$(ECO_DIR)/netlist_sim/xcheck.log

eco-checks:
	$(call run_steps,check-eco-floorplan eco-check-macros eco-check-tm2 eco-scan-sim eco-xcheck)

# the change's whole sign-off run
eco-signoff-all:
	signoff run signoff/$(ECO_LEVEL).toml $(SIGNOFF_RUN_OPTIONS)

# the bad cases of the change's own checks
.PHONY: eco-cases
eco-cases:
	$(call run_steps,eco-equivalence-case check-eco-fill-cases check-eco-floorplan-cases eco-timing-case eco-spares-case)

# in continuous integration, on the layout that it routed and without fill:
# the patched copy's bench, the change, its views, its proof and its bad
# case, and sign-off's frozen check
ECO_TEST_STEPS := eco-bench eco-register-checks eco-layout eco-views eco-equivalence eco-equivalence-case eco-frozen \
  eco-timing eco-timing-case eco-spares eco-spares-case check-eco-floorplan

.PHONY: eco-frozen
eco-frozen:
	signoff run signoff/$(ECO_LEVEL).toml --only frozen --out $(BUILD)/signoff/eco_frozen

# setup at slow and hold at fast of the paths through the change's new nets
# and into the read data flops of bits 0 and 1, with the release's own paths
# into those flops beside them; both layouts are only read here
ECO_TIMING_DIR := $(ECO_LAYOUT_DIR)/timing

define eco_timing_session
	$(LAYOUT_ENV) ECO_TIMING_LAYOUT=$(1) ECO_TIMING_CORNER=$(2) ECO_TIMING_OUT=$(3) ECO_TIMING_NETS=$(4) \
	  ECO_TIMING_BEFORE=$(5) ECO_TIMING_SPEF=$(ECO_TIMING_DIR)/$(notdir $(3)).spef \
	  $(OPENROAD_EXE) -no_init -no_splash -threads $(STAGE_THREADS) -exit scripts/eco_timing.tcl \
	  > $(ECO_TIMING_DIR)/$(notdir $(3)).log 2>&1
endef

define eco_timing_corner
	$(call eco_timing_session,$(FINAL_DEF),$(1),$(ECO_LAYOUT_DIR)/release_timing_$(1),,) \
	  || { tail -20 $(ECO_TIMING_DIR)/release_timing_$(1).log; exit 1; }
	$(call eco_timing_session,$(ECO_LAYOUT_DIR)/finish.odb,$(1),$(ECO_LAYOUT_DIR)/eco_timing_$(1),$(ECO_LAYOUT_DIR)/eco_nets.txt,$(ECO_LAYOUT_DIR)/release_timing_$(1)) \
	  || { tail -20 $(ECO_TIMING_DIR)/eco_timing_$(1).log; exit 1; }
endef

define eco_release_check
	@test -f $(ECO_LAYOUT_DIR)/finish.odb -a -f $(ECO_FINAL_DEF) || { echo "$@: no change in $(ECO_LAYOUT_DIR)"; exit 1; }
	@echo "$(ECO_BASE_SHA256_$(GRADE))  $(FINAL_DEF)" | sha256sum --check --status || \
	  { echo "$@: FAILED, $(FINAL_DEF) is not release 1.3's ($(ECO_BASE_SHA256_$(GRADE)))"; exit 1; }
endef

.PHONY: eco-timing eco-timing-case eco-spares eco-spares-case
eco-timing:
	$(eco_release_check)
	@mkdir -p $(ECO_TIMING_DIR)
	@rm -f $(ECO_LAYOUT_DIR)/release_timing_*.* $(ECO_LAYOUT_DIR)/eco_timing_*.*
	$(call eco_timing_corner,slow)
	$(call eco_timing_corner,fast)
	@sed 's/^/$(GRADE) $(ECO_NAME), /' $(ECO_LAYOUT_DIR)/eco_timing_slow.txt $(ECO_LAYOUT_DIR)/eco_timing_fast.txt

# the bad cases: the change's nets looked for on the release, which has none
# of them, and a spare's tie net, which carries no path, each taken as the
# new nets, must stop the session
eco-timing-case:
	$(eco_release_check)
	@rm -rf $(ECO_TIMING_DIR)/case
	@mkdir -p $(ECO_TIMING_DIR)/case
	@cp $(ECO_LAYOUT_DIR)/eco_nets.txt $(ECO_TIMING_DIR)/case/release_nets.txt
	@grep -m 1 '^cut spare_' $(ECO_LAYOUT_DIR)/eco_nets.txt | sed 's/^cut/new/' > $(ECO_TIMING_DIR)/case/tie_nets.txt
	@for case in release_nets tie_nets; do \
	  if $(call eco_timing_session,$(FINAL_DEF),slow,$(ECO_TIMING_DIR)/case/$$case,$(ECO_TIMING_DIR)/case/$$case.txt,); then \
	    echo "eco-timing-case: FAILED, $$case passed"; exit 1; \
	  fi; \
	  grep -q 'no path through the eco nets' $(ECO_TIMING_DIR)/$$case.log || \
	    { tail -5 $(ECO_TIMING_DIR)/$$case.log; echo "eco-timing-case: FAILED, $$case stopped for another reason"; exit 1; }; \
	  echo "eco-timing-case: $$case caught, $$(grep -o 'no path through the eco nets.*' $(ECO_TIMING_DIR)/$$case.log)"; \
	done

# the spares used and the nets made, cut and tapped, as tables for the
# change's run record
ECO_SPARES_OPTIONS = --def $(ECO_FINAL_DEF) --release-def $(FINAL_DEF) --clusters $(LAYOUT_DIR)/spare_clusters.txt \
  --nets $(ECO_LAYOUT_DIR)/eco_nets.txt --lef $(SC_LEF) $(MACRO_LEFS) --grade $(GRADE)

eco-spares:
	$(eco_release_check)
	python3 scripts/eco_spares.py --connections $(ECO_CONNECTIONS) $(ECO_SPARES_OPTIONS) \
	  --output $(ECO_LAYOUT_DIR)/eco_spares.rst
	@cat $(ECO_LAYOUT_DIR)/eco_spares.rst

# the bad case: the list with its first spare renamed to one that the layout
# does not hold must stop the tables
eco-spares-case:
	$(eco_release_check)
	@mkdir -p $(ECO_LAYOUT_DIR)/spares_case
	@sed '0,/^connect spare_/s/^connect \(spare_[^ ]*\)/connect \1_missing/' $(ECO_CONNECTIONS) \
	  > $(ECO_LAYOUT_DIR)/spares_case/connections.txt
	@if python3 scripts/eco_spares.py --connections $(ECO_LAYOUT_DIR)/spares_case/connections.txt $(ECO_SPARES_OPTIONS) \
	  --output $(ECO_LAYOUT_DIR)/spares_case/eco_spares.rst > $(ECO_LAYOUT_DIR)/spares_case/case.log 2>&1; then \
	  echo "eco-spares-case: FAILED, a missing spare passed"; exit 1; \
	fi
	@grep -q ': no instance spare_.*_missing ' $(ECO_LAYOUT_DIR)/spares_case/case.log || \
	  { cat $(ECO_LAYOUT_DIR)/spares_case/case.log; echo "eco-spares-case: FAILED, stopped for another reason"; exit 1; }
	@echo "eco-spares-case: caught, $$(cat $(ECO_LAYOUT_DIR)/spares_case/case.log)"
