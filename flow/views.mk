# hand-off views, each corner's timing in a session of its own; the slow
# corner's session also writes the abstract, netlist, constraints and gds
VIEWS_DIR := $(LAYOUT_DIR)/views
VIEW_CORNERS := slow typ fast
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
views: $(VIEW_LIBS)

$(VIEWS_DIR)/inputs: $(LAYOUT_DIR)/finish.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/finish.odb $(FINAL_GDS) flow/settings.tcl flow/views.tcl \
	  $(SDC_FUNC) $(PLATFORM_VIEWS) $(SLOW_LIB_FILES) $(TYP_LIB_FILES) $(FAST_LIB_FILES) $(RCX_RULES),)

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/inputs
	$(LAYOUT_ENV) VIEW_CORNER=$* $(OPENROAD_EXE) -no_init -no_splash -threads $(STAGE_THREADS) -exit \
	  flow/views.tcl > $(VIEWS_DIR)/$*.log 2>&1 || { tail -30 $(VIEWS_DIR)/$*.log; rm -f $@; exit 1; }
	@ls $(VIEWS_DIR)/$(DESIGN)_$*.*
