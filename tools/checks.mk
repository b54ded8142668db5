# SCAN AND RESET CHECKS
CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 3
SCAN_SEED ?= 1
CELL_MODELS = $(foreach file,sg13g2_stdcell.v sg13g2_udp.v,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/$(file))
MACRO_MODELS = $(foreach macro,$(MACROS),tb/models/$(macro).v)
export CHECK_THREADS SCAN_SEED CELL_MODELS MACRO_MODELS

SIMULATE = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --timescale 1ns/1ps --seed 1 \
    $(MACRO_MODELS) $(foreach file,$(CELL_MODELS),-v $(file))

# NETLIST
# Both checks read the final netlist of the flow, with its clock trees and repair buffers.
SCAN_NETLIST ?= $(BUILD_DIR)/6_final.v
SCAN_CHAINS ?= $(BUILD_DIR)/scan_chains.txt

# SCAN SHIFT
SCAN_CASE = tests/cases/scan_cut
SCAN_CASE_DIR = $(CHECKS_DIR)/scan/cut

scan-check: $(SCAN_NETLIST) $(SCAN_CHAINS)
	tools/scan_check.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS_DIR)/scan/design
	@mkdir -p $(SCAN_CASE_DIR)
	python3 $(SCAN_CASE)/cut.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_CASE_DIR)/netlist.v
	@if tools/scan_check.sh $(SCAN_CASE_DIR)/netlist.v $(SCAN_CHAINS) $(SCAN_CASE_DIR); then \
	    echo "the scan check passed $(SCAN_CASE), which it must fail"; exit 1; \
	fi
	@echo "$(SCAN_CASE) fails as it must"

# RESET X CHECK
XCHECK_NETLIST ?= $(SCAN_NETLIST)
XCHECK_DIR = $(CHECKS_DIR)/xcheck
XCHECK_CASE = tests/cases/xcheck_no_reset
XCHECK_SIM = $(SIMULATE) --top reset_x_tb tests/xcheck/reset_x_tb.sv
XCHECK_REPORT = grep -E "^[a-z_]+ +(clk|ring_clk|jtag_tck) |^signal|reset X check|ERROR|rror:"

xcheck: $(XCHECK_NETLIST)
	@rm -rf $(XCHECK_DIR)/case && mkdir -p $(XCHECK_DIR)/case
	$(XCHECK_SIM) $(RTL_FILES) > $(XCHECK_DIR)/rtl.log 2>&1 || { $(XCHECK_REPORT) $(XCHECK_DIR)/rtl.log; exit 1; }
	@$(XCHECK_REPORT) $(XCHECK_DIR)/rtl.log
	$(XCHECK_SIM) -nospecify $(XCHECK_NETLIST) > $(XCHECK_DIR)/netlist.log 2>&1 \
	    || { $(XCHECK_REPORT) $(XCHECK_DIR)/netlist.log; exit 1; }
	@$(XCHECK_REPORT) $(XCHECK_DIR)/netlist.log
	cp -r rtl $(XCHECK_DIR)/case/
	patch -s -p1 -d $(XCHECK_DIR)/case < $(XCHECK_CASE)/pass_ctrl_state.patch
	@if $(XCHECK_SIM) $(XCHECK_DIR)/case/rtl/*.v > $(XCHECK_DIR)/case.log 2>&1; then \
	    echo "the reset X check passed $(XCHECK_CASE), which it must fail"; exit 1; \
	fi
	@$(XCHECK_REPORT) $(XCHECK_DIR)/case.log
	@echo "$(XCHECK_CASE) fails as it must"

.PHONY: scan-check xcheck
