NETLIST_SIM_DIR := $(BUILD)/netlist_sim
SIM_THREADS := 4
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELL_MODELS := $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v
KIT_SRAM_MODELS := $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/verilog/$(macro).v) \
  $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: scan-sim scan-sim-case

# scan shift through every chain of the stitched netlist
SCAN_NETLIST ?= $(LAST_NETLIST)
SCAN_CHAIN_REPORT ?= $(LAYOUT_DIR)/scan_chains.txt
SCAN_SIM_LOG ?= $(NETLIST_SIM_DIR)/scan_sim.log

scan-sim:
	@mkdir -p $(dir $(SCAN_SIM_LOG))
	@for file in $(SCAN_NETLIST) $(SCAN_CHAIN_REPORT) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS); do \
	  test -f $$file || { echo "scan-sim: FAILED, $$file is missing"; exit 1; }; \
	done
	@$(call run_simulation,$(SCAN_SIM_LOG),scan_shift_tb,$(GATE_SIM_OPTIONS) +define+FUNCTIONAL \
	  $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv \
	  $$(awk '$$1 == "chain" { printf "+length%s=%s ", $$2, $$4 }' $(SCAN_CHAIN_REPORT)) \
	  +flops=$$(grep -cE '^ *sg13g2_s?df' $(SCAN_NETLIST))); \
	status=$$?; \
	grep -E '^(chain |FAIL|[0-9]+ of |SCAN )' $(SCAN_SIM_LOG); \
	if [ $$status -ne 0 ] || ! grep -qx 'SCAN PASS' $(SCAN_SIM_LOG); then \
	  grep -q 'SCAN' $(SCAN_SIM_LOG) || tail -n 20 $(SCAN_SIM_LOG); \
	  echo "scan-sim: FAILED on $(SCAN_NETLIST), see $(SCAN_SIM_LOG)"; exit 1; \
	fi

# the same check on a copy of the netlist with chain 3 cut halfway, which must fail there
SCAN_CASE_DIR := $(NETLIST_SIM_DIR)/cut_chain

scan-sim-case:
	@mkdir -p $(SCAN_CASE_DIR)
	python3 tests/cases/cut_scan_chain.py $(SCAN_NETLIST) $(SCAN_CASE_DIR)/cut.v 3
	@if $(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(SCAN_CASE_DIR)/cut.v \
	  SCAN_SIM_LOG=$(SCAN_CASE_DIR)/scan_sim.log > $(SCAN_CASE_DIR)/make.log 2>&1; then \
	  echo "scan-sim-case: FAILED, the cut chain passed"; exit 1; \
	fi
	@grep -E '^chain ' $(SCAN_CASE_DIR)/scan_sim.log
	@grep -q '^chain 3: FAIL' $(SCAN_CASE_DIR)/scan_sim.log || \
	  { tail -n 5 $(SCAN_CASE_DIR)/make.log; echo "scan-sim-case: FAILED, chain 3 not reported"; exit 1; }
	@echo "scan-sim-case: the cut chain was caught"
