# metal fill on the finished gds: the flow's own fill of Metal2 to Metal4 and
# TopMetal1, shaped to the free space, and the kit's own fill macro for
# Metal1 and Metal5, run in place
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_FILL_MACROS := $(foreach step,Metal ActGatP,$(KIT_KLAYOUT)/tech/macros/sg13g2_filler_$(step).lym)
FILL_DIR := $(LAYOUT_DIR)/fill
FILLING_GDS := $(FILL_DIR)/$(DESIGN)_filling.gds
OWN_FILL_LAYERS := Metal2 Metal3 Metal4 TopMetal1
OWN_FILL_GDS := $(foreach layer,$(OWN_FILL_LAYERS),$(FILL_DIR)/own_$(layer).gds)
CRITICAL_WIRES := $(FILL_DIR)/critical_wires.txt
FILL_THREADS ?= 2
RUN_OWN_FILL = klayout -b -r flow/fill_shapes.py -rd top=$(DESIGN) -rd macros='$(MACROS)' \
  -rd settings=flow/settings.tcl -rd threads=$(FILL_THREADS)
RUN_FILL = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -zz -e -n sg13g2 -r flow/fill.py \
  -rd top=$(DESIGN) -rd macros='$(MACROS)' -rd settings=flow/settings.tcl -rd steps=$(FILL_STEPS)

# activ and gatpoly are left unfilled: the cells alone meet the kit's minima
# (35.2% and 19.2% on release 1.0), and the only room outside the cells is the
# die margin; add activ to the steps if a layout falls below them
FILL_STEPS := metal

# wires of the nets near the worst setup slack, which the own fill keeps clear of
$(FILL_DIR)/critical.inputs: $(LAYOUT_DIR)/finish.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/finish.odb flow/critical_nets.tcl flow/settings.tcl $(SDC_FUNC) \
	  $(PLATFORM_VIEWS) $(PLATFORM_TIMING) $(RCX_RULES),)

$(CRITICAL_WIRES): $(FILL_DIR)/critical.inputs
	$(LAYOUT_ENV) FILL_DIR=$(FILL_DIR) $(OPENROAD_EXE) -no_init -no_splash -threads $(STAGE_THREADS) \
	  -exit flow/critical_nets.tcl > $(FILL_DIR)/critical_nets.log 2>&1 \
	  || { tail -30 $(FILL_DIR)/critical_nets.log; rm -f $@; exit 1; }
	@tail -1 $(FILL_DIR)/critical_nets.log

$(LAYOUT_DIR)/fill.inputs: $(UNFILLED_GDS) $(CRITICAL_WIRES) FORCE
	$(call content_stamp,$(UNFILLED_GDS) $(CRITICAL_WIRES) flow/fill.py flow/fill_shapes.py flow/settings.tcl \
	  $(KIT_FILL_MACROS),$(MACROS) $(FILL_STEPS) $(OWN_FILL_LAYERS))

# the layers of the own fill run side by side, each on its own
$(FINAL_GDS): $(LAYOUT_DIR)/fill.inputs
	@mkdir -p $(FILL_DIR)
	@rm -f $(OWN_FILL_GDS)
	@pids=; for layer in $(OWN_FILL_LAYERS); do \
	  $(RUN_OWN_FILL) -rd gds=$(UNFILLED_GDS) -rd critical=$(CRITICAL_WIRES) -rd layer=$$layer \
	    -rd output=$(FILL_DIR)/own_$$layer.gds > $(FILL_DIR)/own_$$layer.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	grep -h 'wrote' $(FILL_DIR)/own_*.log; \
	if [ $$failed != 0 ]; then tail -n 5 $(FILL_DIR)/own_*.log; rm -f $(OWN_FILL_GDS); exit 1; fi
	$(RUN_FILL) -rd own='$(OWN_FILL_GDS)' -rd output=$(FILLING_GDS) $(UNFILLED_GDS) \
	  > $(FILL_DIR)/fill.log 2>&1 || { tail -30 $(FILL_DIR)/fill.log; rm -f $(FILLING_GDS); exit 1; }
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

# each bad case must make the fill stop with its own message; the own fill's
# cases are run on TopMetal1, which needs no sram in the case, with the
# critical wires that a case writes beside its gds
check-fill-cases:
	@mkdir -p $(FILL_DIR)
	@for case in tests/cases/fill_*.py; do \
	  rm -f $(FILL_DIR)/case.gds.critical; \
	  klayout -b -r $$case -rd output=$(FILL_DIR)/case.gds > $(FILL_DIR)/case.log 2>&1 || { cat $(FILL_DIR)/case.log; exit 1; }; \
	  critical=; [ -f $(FILL_DIR)/case.gds.critical ] && critical="-rd critical=$(FILL_DIR)/case.gds.critical"; \
	  case "$$case" in \
	    */fill_shapes_*) run="$(RUN_OWN_FILL) -rd gds=$(FILL_DIR)/case.gds -rd layer=TopMetal1 $$critical" ;; \
	    *) run="$(RUN_FILL) $(FILL_DIR)/case.gds" ;; \
	  esac; \
	  if eval "$$run -rd output=$(FILL_DIR)/case_filled.gds" >> $(FILL_DIR)/case.log 2>&1; then \
	    echo "$$case: not caught"; tail -5 $(FILL_DIR)/case.log; exit 1; \
	  elif grep -q 'RuntimeError: fill:' $(FILL_DIR)/case.log; then \
	    echo "$$case: $$(grep -o 'fill: .*' $(FILL_DIR)/case.log | head -1)"; \
	  else \
	    echo "$$case: stopped for another reason"; tail -5 $(FILL_DIR)/case.log; exit 1; \
	  fi; \
	done

# metal2 wires and fill in 20 x 20 um of the worst metal2 window of release 1.1
FILL_DETAIL_PICTURE := doc/images/fill_metal2_release12.png
.PHONY: fill-picture
fill-picture: $(FINAL_GDS)
	klayout -b -r scripts/fill_picture.py -rd gds=$(FINAL_GDS) -rd box=700,700,720,720 -rd layers=Metal2 \
	  -rd size=700 -rd output=$(FILL_DETAIL_PICTURE)
	@ls -l $(FILL_DETAIL_PICTURE)
