# metal fill of the revision 2 layout by the release's own fill rules, and
# its comparison with the release's filled gds
ECO_FILL_DIR := $(ECO_LAYOUT_DIR)/fill
ECO_UNFILLED_GDS := $(ECO_LAYOUT_DIR)/$(DESIGN)_unfilled.gds
ECO_FILLED_GDS := $(ECO_FILL_DIR)/$(DESIGN)_filled.gds
ECO_FINAL_GDS := $(ECO_LAYOUT_DIR)/$(DESIGN).gds
ECO_LAYER_CHANGES := $(ECO_LAYOUT_DIR)/$(DESIGN)_layer_changes.txt
ECO_OWN_FILL_GDS := $(foreach layer,$(OWN_FILL_LAYERS),$(ECO_FILL_DIR)/own_$(layer).gds)

# Metal1 to Metal4 with their pin, fill and text datatypes, and Via1 to Via3
ECO_GDS_LAYERS := 8/0 8/2 8/22 8/25 19/0 10/0 10/2 10/22 10/25 29/0 30/0 30/2 30/22 30/25 49/0 \
  50/0 50/2 50/22 50/25
COMPARE_GDS = python3 scripts/compare_gds_layers.py --top $(DESIGN) --allowed '$(ECO_GDS_LAYERS)'

# where a cut net's old wire ran above Metal4 (upper_removed.txt of the
# change), Via4 and Metal5 with its fill may differ within 10 um of it, and
# nowhere else
ECO_UPPER_REMOVED := $(ECO_LAYOUT_DIR)/upper_removed.txt
ECO_EXCEPT_MARGIN := 10
ECO_EXCEPT_LAYERS := 66/0 67/0 67/2 67/22 67/25
ECO_EXCEPT = $$(awk -v margin=$(ECO_EXCEPT_MARGIN) 'NF == 6 { printf " --except-box %.3f,%.3f,%.3f,%.3f", \
  $$3 / 1000 - margin, $$4 / 1000 - margin, $$5 / 1000 + margin, $$6 / 1000 + margin }' $(ECO_UPPER_REMOVED)) \
  --except-layers '$(ECO_EXCEPT_LAYERS)'

.PHONY: eco-fill check-eco-fill-cases check-eco-floorplan check-eco-floorplan-cases
eco-fill: $(ECO_FINAL_GDS)
	@cat $(ECO_LAYER_CHANGES)

# the release's critical wires and filled gds are read, never remade here,
# so that no eco run can rebuild a taped-out file
$(ECO_FILL_DIR)/fill.inputs: $(ECO_UNFILLED_GDS) FORCE
	@test -f $(CRITICAL_WIRES) || { echo "eco-fill: $(CRITICAL_WIRES) of the release is missing"; exit 1; }
	$(call content_stamp,$(ECO_UNFILLED_GDS) $(CRITICAL_WIRES) flow/fill.py flow/fill_shapes.py flow/settings.tcl \
	  $(KIT_FILL_MACROS),$(MACROS) $(FILL_STEPS) $(OWN_FILL_LAYERS))

$(ECO_FILLED_GDS): $(ECO_FILL_DIR)/fill.inputs
	@rm -f $(ECO_OWN_FILL_GDS)
	@pids=; for layer in $(OWN_FILL_LAYERS); do \
	  $(RUN_OWN_FILL) -rd gds=$(ECO_UNFILLED_GDS) -rd critical=$(CRITICAL_WIRES) -rd layer=$$layer \
	    -rd output=$(ECO_FILL_DIR)/own_$$layer.gds > $(ECO_FILL_DIR)/own_$$layer.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	grep -h 'wrote' $(ECO_FILL_DIR)/own_*.log; \
	if [ $$failed != 0 ]; then tail -n 5 $(ECO_FILL_DIR)/own_*.log; rm -f $(ECO_OWN_FILL_GDS); exit 1; fi
	$(RUN_FILL) -rd own='$(ECO_OWN_FILL_GDS)' -rd output=$(ECO_FILL_DIR)/$(DESIGN)_filling.gds $(ECO_UNFILLED_GDS) \
	  > $(ECO_FILL_DIR)/fill.log 2>&1 \
	  || { tail -30 $(ECO_FILL_DIR)/fill.log; rm -f $(ECO_FILL_DIR)/$(DESIGN)_filling.gds; exit 1; }
	mv -f $(ECO_FILL_DIR)/$(DESIGN)_filling.gds $@
	@grep -E '\] (fill|wrote)' $(ECO_FILL_DIR)/fill.log

# the filled gds takes its place only once every layer outside the eco's
# equals the release's; a failed comparison also removes an older result
$(ECO_FILL_DIR)/compare.inputs: $(ECO_FILLED_GDS) FORCE
	@test -f $(FINAL_GDS) || { echo "eco-fill: $(FINAL_GDS) of the release is missing"; exit 1; }
	$(call content_stamp,$(ECO_FILLED_GDS) $(FINAL_GDS) scripts/compare_gds_layers.py $(ECO_UPPER_REMOVED),$(ECO_GDS_LAYERS) \
	  $(ECO_EXCEPT_LAYERS) $(ECO_EXCEPT_MARGIN))

$(ECO_FINAL_GDS): $(ECO_FILL_DIR)/compare.inputs
	@test -f $(ECO_UPPER_REMOVED) || { echo "eco-fill: $(ECO_UPPER_REMOVED) is missing"; exit 1; }
	$(COMPARE_GDS) $(ECO_EXCEPT) --changes $(ECO_LAYER_CHANGES) $(FINAL_GDS) $(ECO_FILLED_GDS) > $(ECO_FILL_DIR)/compare.log 2>&1 \
	  || { tail -n 20 $(ECO_FILL_DIR)/compare.log; rm -f $@; exit 1; }
	cp -f $(ECO_FILLED_GDS) $@
	@tail -n 1 $(ECO_FILL_DIR)/compare.log

# each bad case copies the release's filled gds with one change outside the
# eco's layers, and the comparison must fail on that change alone
ECO_FILL_CASE_DIR := $(ECO_FILL_DIR)/cases
check-eco-fill-cases: $(ECO_UPPER_REMOVED)
	@mkdir -p $(ECO_FILL_CASE_DIR)
	@for case in tests/cases/eco_fill_*.py; do \
	  name=$(ECO_FILL_CASE_DIR)/$$(basename $$case .py); \
	  python3 $$case $(FINAL_GDS) $$name.gds > $$name.log 2>&1 || { cat $$name.log; exit 1; }; \
	  expected=$$(cat $$name.gds.expected); \
	  if $(COMPARE_GDS) $(ECO_EXCEPT) $(FINAL_GDS) $$name.gds >> $$name.log 2>&1; then \
	    echo "$$case: not caught"; tail -n 3 $$name.log; exit 1; \
	  elif [ "$$(grep -c '^FAIL ' $$name.log)" = 1 ] && grep -q "^FAIL $$expected: " $$name.log; then \
	    echo "$$case: $$(grep '^FAIL ' $$name.log)"; \
	  else \
	    echo "$$case: not caught as $$expected alone"; grep -E '^FAIL|Error' $$name.log; exit 1; \
	  fi; \
	  rm -f $$name.gds; \
	done

# the floorplan check on the eco's final def, where the spares that the
# connection list uses may be on any net
ECO_CONNECTIONS ?= eco/connections_$(GRADE).txt
check-eco-floorplan:
	CHECK_DEF=$(ECO_LAYOUT_DIR)/$(DESIGN)_final.def ECO_CONNECTIONS=$(ECO_CONNECTIONS) $(CHECK_FLOORPLAN)

# each eco bad case must make the check fail on one spare input alone, on
# the release's final def with the connection list
check-eco-floorplan-cases:
	@mkdir -p $(ECO_DIR)
	@for case in tests/cases/floorplan_eco_*.tcl; do \
	  CHECK_CASE=$$case CHECK_DEF=$(FINAL_DEF) ECO_CONNECTIONS=$(ECO_CONNECTIONS) $(CHECK_FLOORPLAN) \
	    > $(ECO_DIR)/check_case.log 2>&1; \
	  if [ "$$(grep -c '^FAIL ' $(ECO_DIR)/check_case.log)" = 1 ] && grep -q '^FAIL spares: ' $(ECO_DIR)/check_case.log \
	    && [ "$$(grep '^FAIL spares: ' $(ECO_DIR)/check_case.log | grep -o 'is not tied' | wc -l)" = 1 ]; then \
	    grep '^FAIL ' $(ECO_DIR)/check_case.log | sed "s|^|$$case: |"; \
	  else \
	    echo "$$case: not caught on one spare input alone"; grep '^FAIL' $(ECO_DIR)/check_case.log; \
	    tail -n 5 $(ECO_DIR)/check_case.log; exit 1; \
	  fi; \
	done
