# metal fill on the finished gds, by the kit's own fill macros run in place
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_FILL_MACROS := $(foreach step,Metal TopMetal ActGatP,$(KIT_KLAYOUT)/tech/macros/sg13g2_filler_$(step).lym)
FILL_DIR := $(LAYOUT_DIR)/fill
FILLING_GDS := $(FILL_DIR)/$(DESIGN)_filling.gds
RUN_FILL = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -zz -e -n sg13g2 -r flow/fill.py \
  -rd top=$(DESIGN) -rd macros='$(MACROS)' -rd settings=flow/settings.tcl -rd steps=$(FILL_STEPS)

# activ and gatpoly are left unfilled: the cells alone meet the kit's minima
# (35.2% and 19.2% on release 1.0), and the only room outside the cells is the
# die margin; add activ to the steps if a layout falls below them
FILL_STEPS := metal,topmetal

$(LAYOUT_DIR)/fill.inputs: $(UNFILLED_GDS) FORCE
	$(call content_stamp,$(UNFILLED_GDS) flow/fill.py flow/settings.tcl $(KIT_FILL_MACROS),$(MACROS) $(FILL_STEPS))

$(FINAL_GDS): $(LAYOUT_DIR)/fill.inputs
	@mkdir -p $(FILL_DIR)
	$(RUN_FILL) -rd output=$(FILLING_GDS) $(UNFILLED_GDS) > $(FILL_DIR)/fill.log 2>&1 \
	  || { tail -30 $(FILL_DIR)/fill.log; rm -f $(FILLING_GDS); exit 1; }
	mv -f $(FILLING_GDS) $@
	@grep -E '\] (fill|wrote)' $(FILL_DIR)/fill.log

# global and window density of each filled layer, before and after fill
.PHONY: density-report fill-timing check-fill-cases
density-report: $(FINAL_GDS)
	@mkdir -p $(FILL_DIR)
	klayout -b -r scripts/density_report.py -rd unfilled=$(UNFILLED_GDS) -rd filled=$(FINAL_GDS) \
	  -rd top=$(DESIGN) -rd out=$(FILL_DIR)/density.rst > $(FILL_DIR)/density.log 2>&1 \
	  || { tail -30 $(FILL_DIR)/density.log; exit 1; }
	@cat $(FILL_DIR)/density.rst

# worst slacks and the worst paths' wire capacitance, extracted with and
# without the fill as grounded metal, on a scratch copy of the final database
fill-timing: $(FINAL_GDS) $(LAYOUT_DIR)/finish.odb
	@mkdir -p $(FILL_DIR)/timing
	klayout -b -r scripts/fill_boxes.py -rd gds=$(FINAL_GDS) -rd top=$(DESIGN) \
	  -rd output=$(FILL_DIR)/timing/fill_boxes.txt > $(FILL_DIR)/timing/fill_boxes.log 2>&1 \
	  || { tail -30 $(FILL_DIR)/timing/fill_boxes.log; exit 1; }
	$(LAYOUT_ENV) FILL_BOXES=$(FILL_DIR)/timing/fill_boxes.txt FILL_TIMING_DIR=$(FILL_DIR)/timing \
	  $(OPENROAD_EXE) -no_init -no_splash -threads $(STAGE_THREADS) -exit scripts/fill_timing.tcl \
	  > $(FILL_DIR)/timing/fill_timing.log 2>&1 || { tail -30 $(FILL_DIR)/timing/fill_timing.log; exit 1; }
	@cat $(FILL_DIR)/timing/fill_timing.rpt

# each bad case must make the fill stop with its own message
check-fill-cases:
	@mkdir -p $(FILL_DIR)
	@for case in tests/cases/fill_*.py; do \
	  klayout -b -r $$case -rd output=$(FILL_DIR)/case.gds > $(FILL_DIR)/case.log 2>&1 || { cat $(FILL_DIR)/case.log; exit 1; }; \
	  if $(RUN_FILL) -rd output=$(FILL_DIR)/case_filled.gds $(FILL_DIR)/case.gds >> $(FILL_DIR)/case.log 2>&1; then \
	    echo "$$case: not caught"; tail -5 $(FILL_DIR)/case.log; exit 1; \
	  elif grep -q 'RuntimeError: fill:' $(FILL_DIR)/case.log; then \
	    echo "$$case: $$(grep -o 'fill: .*' $(FILL_DIR)/case.log | head -1)"; \
	  else \
	    echo "$$case: stopped for another reason"; tail -5 $(FILL_DIR)/case.log; exit 1; \
	  fi; \
	done
