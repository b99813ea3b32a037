# place and route, under OpenROAD's name for the flow's scripts
export OPENROAD_EXE := $(shell command -v laypnr)

define run_synthesis
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(SYNTH_DIR) SYNTH_FILES='$(RTL_FILES)' SYNTH_PARAMETERS='$(TOP_PARAMETERS)' \
	SYNTH_LIBS='$(SLOW_LIB_FILES)' SYNTH_LEFS='$(TECH_LEF) $(SC_LEF)' SYNTH_SDC='$(SDC_FUNC) $(SDC_SYNTH)' SYNTH_THREADS=$(THREADS) \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Warning|ERROR)|FLOW-04[0-6]|PROOF-001' $(SYNTH_DIR)/synth.log | sed 's/^/  /' || true
	cat $(SYNTH_DIR)/counts.txt
endef

define run_equivalence
	TOP=$(DESIGN) RTL_FILES='$(RTL_FILES)' LIBS='$(SLOW_LIB_FILES)' PARAMETERS='$(TOP_PARAMETERS)' \
	THREADS=$(THREADS) BUDGET=$(EQUIVALENCE_BUDGET) STEPS='$(EQUIVALENCE_STEPS)' \
	tools/eqcheck.sh $(EQUIVALENCE_DIR)/job $(1) $(2) $(3)
endef

define run_bench
	BENCH_TOP=$(BENCH_TOP) BENCH_SOURCES='$(RTL_FILES) $(MACRO_MODELS) $(BENCH_CELLS) $(BENCH_FILES)' \
	PIX_PERIOD=$(PIX_PERIOD) THREADS=$(THREADS) tools/bench.sh $(BENCH_DIR) $(BENCH_RUNS)
endef

# four-state simulation into a log: $(1) log, $(2) top, $(3) sources, defines and plusargs
run_simulation = poppy sim $(3) --top $(2) --seed 1 --threads $(SIM_THREADS) > $(1) 2>&1

# gate-level cells without their specify blocks
GATE_SIM_OPTIONS := -nospecify
