DESIGN := elko_mic
.DEFAULT_GOAL := place
BUILD_DIR ?= build/$(DESIGN)
REPORTS_DIR = $(BUILD_DIR)/reports
LOG_DIR = $(BUILD_DIR)/logs
STAMP_DIR = $(BUILD_DIR)/stamps
RTL_FILES ?= $(sort $(wildcard rtl/*.v))

include tools/tools.mk

# KIT
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
CELL_LIB_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS_SLOW = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
CONSTRAINTS_DIR = constraints
MODES = func bist shift

export DESIGN PLATFORM_DIR TECH_LEF CELL_LEF MACRO_LEFS CELL_LIB_SLOW MACRO_LIBS_SLOW CONSTRAINTS_DIR RTL_FILES
export RESULTS_DIR := $(BUILD_DIR)
export REPORTS_DIR
export SYNTH_SDC = $(CONSTRAINTS_DIR)/$(DESIGN)_func.sdc

KIT_FILES = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)
FUNC_SDC_FILES = $(CONSTRAINTS_DIR)/$(DESIGN).sdc $(CONSTRAINTS_DIR)/$(DESIGN)_func.sdc
SDC_FILES = $(FUNC_SDC_FILES) $(foreach mode,bist shift,$(CONSTRAINTS_DIR)/$(DESIGN)_$(mode).sdc)
FLOW_COMMON = flow/settings.tcl flow/load.tcl tools/tools.mk

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates. Each stamp holds the checksums
# of a stage's inputs and is rewritten only when they differ, so its date moves only with the content.
define stamp
	@mkdir -p $(STAMP_DIR)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMP_DIR)/synth: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl flow/settings.tcl $(FUNC_SDC_FILES) $(KIT_FILES),$(SYNTHESIZE))
$(STAMP_DIR)/floorplan: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl $(FLOW_COMMON) $(FUNC_SDC_FILES) $(KIT_FILES),$(LAYOUT))
$(STAMP_DIR)/pdn: $(BUILD_DIR)/2_1_floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(FLOW_COMMON),$(LAYOUT))
$(STAMP_DIR)/scan: $(BUILD_DIR)/2_2_pdn.odb FORCE
	$(call stamp,$< flow/scan.tcl $(FLOW_COMMON) $(FUNC_SDC_FILES),$(LAYOUT))
$(STAMP_DIR)/place: $(BUILD_DIR)/3_1_scan.odb FORCE
	$(call stamp,$< flow/place.tcl $(FLOW_COMMON) $(FUNC_SDC_FILES),$(LAYOUT))
$(STAMP_DIR)/timing: $(BUILD_DIR)/3_place.odb FORCE
	$(call stamp,$< flow/timing.tcl $(FLOW_COMMON) $(SDC_FILES),$(LAYOUT) $(MODES))

FORCE:

# STAGES
# Each stage is one script, logged with its run time and peak memory.
RUN = /usr/bin/time -f "%e s wall, %M kB peak" -o $(LOG_DIR)/$(1).time

$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/synth
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	$(call RUN,synth) $(SYNTHESIZE) > $(LOG_DIR)/synth.log 2>&1 || { tail -20 $(LOG_DIR)/synth.log; exit 1; }
	@cat $(LOG_DIR)/synth.time

$(BUILD_DIR)/2_1_floorplan.odb: $(STAMP_DIR)/floorplan
	@mkdir -p $(LOG_DIR)
	$(call RUN,floorplan) $(LAYOUT) flow/floorplan.tcl > $(LOG_DIR)/floorplan.log 2>&1 || { tail -20 $(LOG_DIR)/floorplan.log; exit 1; }
	@cat $(REPORTS_DIR)/floorplan.rpt $(LOG_DIR)/floorplan.time

$(BUILD_DIR)/2_2_pdn.odb: $(STAMP_DIR)/pdn
	$(call RUN,pdn) $(LAYOUT) flow/pdn.tcl > $(LOG_DIR)/pdn.log 2>&1 || { tail -20 $(LOG_DIR)/pdn.log; exit 1; }
	@cat $(LOG_DIR)/pdn.time

$(BUILD_DIR)/3_1_scan.odb: $(STAMP_DIR)/scan
	$(call RUN,scan) $(LAYOUT) flow/scan.tcl > $(LOG_DIR)/scan.log 2>&1 || { tail -20 $(LOG_DIR)/scan.log; exit 1; }
	@cat $(REPORTS_DIR)/scan.rpt $(LOG_DIR)/scan.time

$(BUILD_DIR)/3_place.odb: $(STAMP_DIR)/place
	$(call RUN,place) $(LAYOUT) flow/place.tcl > $(LOG_DIR)/place.log 2>&1 || { tail -20 $(LOG_DIR)/place.log; exit 1; }
	@cat $(LOG_DIR)/place.time

$(BUILD_DIR)/3_place.def: $(BUILD_DIR)/3_place.odb

$(REPORTS_DIR)/timing.txt: $(STAMP_DIR)/timing
	@for mode in $(MODES); do \
	    MODE=$$mode $(call RUN,timing_$$mode) $(LAYOUT) flow/timing.tcl > $(LOG_DIR)/timing_$$mode.log 2>&1 \
	        || { tail -20 $(LOG_DIR)/timing_$$mode.log; exit 1; }; \
	done
	@for mode in $(MODES); do echo "$$mode: `head -2 $(REPORTS_DIR)/timing_$$mode.rpt | tr '\n' ' '`"; done | tee $@

# CHECKS
# The check must fail on the kept bad floorplan, or it checks nothing. That case is laid out from the same
# netlist with its own settings, and checked against the flow's own.
FLOOR_CHECK = $(LAYOUT) flow/check_floorplan.tcl
BAD_CASE = tests/cases/floorplan_55
BAD_DIR = $(BUILD_DIR)/cases/floorplan_55

$(STAMP_DIR)/bad_case: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,$< $(BAD_CASE)/settings.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl flow/place.tcl $(FLOW_COMMON) $(FUNC_SDC_FILES),$(LAYOUT))

$(BAD_DIR)/3_place.def: $(STAMP_DIR)/bad_case
	@mkdir -p $(BAD_DIR)/reports
	cp $(BUILD_DIR)/1_synth.v $(BAD_DIR)/
	for stage in floorplan pdn scan place; do \
	    RESULTS_DIR=$(BAD_DIR) REPORTS_DIR=$(BAD_DIR)/reports SETTINGS_OVERLAY=$(BAD_CASE)/settings.tcl \
	        $(LAYOUT) flow/$$stage.tcl > $(BAD_DIR)/$$stage.log 2>&1 || { tail -20 $(BAD_DIR)/$$stage.log; exit 1; }; \
	done

check-floorplan: $(BUILD_DIR)/3_place.def $(BAD_DIR)/3_place.def
	DEF=$(BUILD_DIR)/3_place.def $(FLOOR_CHECK) > $(LOG_DIR)/check_floorplan.log 2>&1 || { grep "FAIL\|Error" $(LOG_DIR)/check_floorplan.log | head -40; exit 1; }
	@grep "utilization\|chain\|floorplan check" $(LOG_DIR)/check_floorplan.log
	@if DEF=$(BAD_DIR)/3_place.def $(FLOOR_CHECK) > $(LOG_DIR)/check_bad_case.log 2>&1; then \
	    echo "the floorplan check passed $(BAD_CASE), which it must fail"; exit 1; \
	fi
	@grep FAIL $(LOG_DIR)/check_bad_case.log
	@echo "$(BAD_CASE) fails as it must"

# PICTURES
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash

pictures: $(BUILD_DIR)/3_place.def
	DEF=$< $(PICTURE) flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 || { tail -20 $(LOG_DIR)/picture.log; exit 1; }

# TARGETS
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_2_pdn.odb
place: $(BUILD_DIR)/3_place.def $(REPORTS_DIR)/timing.txt
ci-flow: place check-floorplan

tool-versions:
	@$(TOOL_VERSIONS)

.PHONY: synth floorplan place ci-flow check-floorplan pictures tool-versions

include verify.mk
include tools/checks.mk
