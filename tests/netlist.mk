NETLIST_SIM_DIR := $(BUILD)/netlist_sim
SIM_THREADS := 4
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELL_MODELS := $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v
KIT_SRAM_MODELS := $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/verilog/$(macro).v) \
  $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: scan-sim scan-sim-case xcheck xcheck-case

# scan shift through every chain of the final netlist; the spare flops
# stand outside the chains
SCAN_NETLIST ?= $(FINAL_NETLIST)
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
	  +flops=$$(grep -E '^ *sg13g2_s?df' $(SCAN_NETLIST) | grep -vcE '^ *[a-z0-9_]+ spare_')); \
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

# four-state simulation of the rtl, no control output unknown after reset
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_LOG ?= $(NETLIST_SIM_DIR)/xcheck.log

xcheck:
	@mkdir -p $(dir $(XCHECK_LOG))
	@$(call run_simulation,$(XCHECK_LOG),xcheck_tb,+define+FUNCTIONAL $(XCHECK_RTL) $(KIT_SRAM_MODELS) \
	  tb/cells/sg13g2_slgcp_1.v tests/xcheck/xcheck_tb.sv); \
	status=$$?; \
	grep -E ' unknown in |cycles checked|^traffic|XCHECK' $(XCHECK_LOG); \
	if [ $$status -ne 0 ] || ! grep -qx 'XCHECK PASS' $(XCHECK_LOG); then \
	  grep -q 'XCHECK' $(XCHECK_LOG) || tail -n 20 $(XCHECK_LOG); \
	  echo "xcheck: FAILED, see $(XCHECK_LOG)"; exit 1; \
	fi

# the same check on a copy of the rtl without the reset of rgb_valid, which must fail there
XCHECK_CASE_DIR := $(NETLIST_SIM_DIR)/valid_reset

xcheck-case:
	python3 tests/cases/drop_valid_reset.py $(XCHECK_CASE_DIR)/rtl $(RTL_FILES)
	@if $(MAKE) --no-print-directory xcheck XCHECK_RTL='$(addprefix $(XCHECK_CASE_DIR)/rtl/,$(notdir $(RTL_FILES)))' \
	  XCHECK_LOG=$(XCHECK_CASE_DIR)/xcheck.log > $(XCHECK_CASE_DIR)/make.log 2>&1; then \
	  echo "xcheck-case: FAILED, the missing reset passed"; exit 1; \
	fi
	@grep '^rgb_valid unknown' $(XCHECK_CASE_DIR)/xcheck.log || \
	  { tail -n 5 $(XCHECK_CASE_DIR)/make.log; echo "xcheck-case: FAILED, rgb_valid not reported"; exit 1; }
	@echo "xcheck-case: the missing reset was caught"
