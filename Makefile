DESIGN := elko_mic
.DEFAULT_GOAL := all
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
CELL_LIB_FAST = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_LIBS_FAST = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
CELL_LIB_TYP = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_LIBS_TYP = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
MACRO_GDS = $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
# Cells of the macros' bit kit that hold no layout of their own, and fill cells of one or two sites.
GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)|sg13g2_fill_[12]
CONSTRAINTS_DIR = constraints
MODES = func bist shift
CORNERS = slow typ fast

export DESIGN PLATFORM_DIR TECH_LEF CELL_LEF MACRO_LEFS CONSTRAINTS_DIR RTL_FILES MODES
export CELL_LIB_SLOW MACRO_LIBS_SLOW CELL_LIB_FAST MACRO_LIBS_FAST CELL_LIB_TYP MACRO_LIBS_TYP
export RESULTS_DIR := $(BUILD_DIR)
export REPORTS_DIR
export SYNTH_SDC = $(CONSTRAINTS_DIR)/$(DESIGN)_func.sdc

KIT_FILES = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)
CORNER_FILES = $(KIT_FILES) $(CELL_LIB_FAST) $(MACRO_LIBS_FAST)
FUNC_SDC_FILES = $(CONSTRAINTS_DIR)/$(DESIGN).sdc $(CONSTRAINTS_DIR)/$(DESIGN)_func.sdc
SDC_FILES = $(FUNC_SDC_FILES) $(foreach mode,bist shift,$(CONSTRAINTS_DIR)/$(DESIGN)_$(mode).sdc)
FLOW_COMMON = flow/settings.tcl flow/load.tcl flow/rc.tcl tools/tools.mk $(LAYOUT_HOOK)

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
	$(call stamp,$< flow/scan.tcl flow/regions.tcl $(FLOW_COMMON) $(FUNC_SDC_FILES),$(LAYOUT))
$(STAMP_DIR)/place: $(BUILD_DIR)/3_1_scan.odb FORCE
	$(call stamp,$< flow/place.tcl flow/regions.tcl $(FLOW_COMMON) $(FUNC_SDC_FILES),$(LAYOUT))
$(STAMP_DIR)/timing: $(BUILD_DIR)/3_place.odb FORCE
	$(call stamp,$< flow/timing.tcl $(FLOW_COMMON) $(SDC_FILES),$(LAYOUT) $(MODES))
$(STAMP_DIR)/cts: $(BUILD_DIR)/3_place.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/clocked.tcl $(FLOW_COMMON) $(FUNC_SDC_FILES) $(CORNER_FILES),$(LAYOUT))
$(STAMP_DIR)/route: $(BUILD_DIR)/4_cts.odb FORCE
	$(call stamp,$< flow/route.tcl flow/clocked.tcl $(FLOW_COMMON) $(FUNC_SDC_FILES),$(LAYOUT))
$(STAMP_DIR)/eco: $(BUILD_DIR)/5_2_route.odb FORCE
	$(call stamp,$< flow/eco.tcl flow/clocked.tcl $(FLOW_COMMON) $(FUNC_SDC_FILES),$(LAYOUT))
$(STAMP_DIR)/final: $(BUILD_DIR)/5_3_eco.odb FORCE
	$(call stamp,$< flow/final.tcl $(FLOW_COMMON) $(FUNC_SDC_FILES),$(LAYOUT))
$(STAMP_DIR)/final_timing: $(BUILD_DIR)/6_final.odb FORCE
	$(call stamp,$< flow/timing.tcl $(FLOW_COMMON) $(SDC_FILES) $(CORNER_FILES),$(LAYOUT) $(MODES))
$(STAMP_DIR)/gds: $(BUILD_DIR)/6_final.def FORCE
	$(call stamp,$< flow/gds.py $(CELL_GDS) $(MACRO_GDS),klayout $(GDS_ALLOW_EMPTY))
$(STAMP_DIR)/views: $(BUILD_DIR)/6_final.odb FORCE
	$(call stamp,$< flow/views.tcl $(FLOW_COMMON) $(VIEWS_SDC) $(SDC_FILES) $(CELL_LIB_TYP) $(MACRO_LIBS_TYP) $(CORNER_FILES) $(TECH_LEF),$(LAYOUT) $(CORNERS) $(MODES) $(foreach corner,$(CORNERS),$(VIEWS_RC_$(corner))))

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
	    MODE=$$mode STAGE=place CORNER=slow $(call RUN,timing_$$mode) $(LAYOUT) flow/timing.tcl > $(LOG_DIR)/timing_$$mode.log 2>&1 \
	        || { tail -20 $(LOG_DIR)/timing_$$mode.log; exit 1; }; \
	done
	@cat $(foreach mode,$(MODES),$(REPORTS_DIR)/timing_place_$(mode)_slow.txt) | tee $@

$(BUILD_DIR)/4_cts.odb: $(STAMP_DIR)/cts
	$(call RUN,cts) $(LAYOUT) flow/cts.tcl > $(LOG_DIR)/cts.log 2>&1 || { tail -20 $(LOG_DIR)/cts.log; exit 1; }
	@grep "^worst\|^tns" $(LOG_DIR)/cts.log; cat $(LOG_DIR)/cts.time

$(BUILD_DIR)/5_2_route.odb: $(STAMP_DIR)/route
	$(call RUN,route) $(LAYOUT) flow/route.tcl > $(LOG_DIR)/route.log 2>&1 || { tail -20 $(LOG_DIR)/route.log; exit 1; }
	@grep "GRT-9010\|Number of violations\|ANT-0002" $(LOG_DIR)/route.log | tail -4; cat $(LOG_DIR)/route.time

$(BUILD_DIR)/5_3_eco.odb: $(STAMP_DIR)/eco
	$(call RUN,eco) $(LAYOUT) flow/eco.tcl > $(LOG_DIR)/eco.log 2>&1 || { tail -20 $(LOG_DIR)/eco.log; exit 1; }
	@grep "ECO\|nothing fails\|nets touched" $(LOG_DIR)/eco.log; cat $(LOG_DIR)/eco.time

FINAL_FILES = $(foreach suffix,def v sdc spef,$(BUILD_DIR)/6_final.$(suffix))

$(BUILD_DIR)/6_final.odb: $(STAMP_DIR)/final
	$(call RUN,final) $(LAYOUT) flow/final.tcl > $(LOG_DIR)/final.log 2>&1 || { tail -20 $(LOG_DIR)/final.log; exit 1; }
	@cat $(LOG_DIR)/final.time

$(FINAL_FILES): $(BUILD_DIR)/6_final.odb

# Each mode and corner is timed in a session of its own, two at a time.
ROUTED_TIMING = $(foreach mode,$(MODES),$(foreach corner,slow fast,$(mode)_$(corner)))

$(REPORTS_DIR)/timing_final.txt: $(STAMP_DIR)/final_timing
	@printf '%s\n' $(ROUTED_TIMING) | xargs -P 2 -I{} sh -c 'case={}; \
	    MODE=$${case%_*} STAGE=final CORNER=$${case#*_} $(LAYOUT) flow/timing.tcl > $(LOG_DIR)/timing_final_$$case.log 2>&1 \
	        || { tail -20 $(LOG_DIR)/timing_final_$$case.log; exit 1; }'
	@cat $(foreach case,$(ROUTED_TIMING),$(REPORTS_DIR)/timing_final_$(case).txt) | tee $@

$(BUILD_DIR)/6_final.gds: $(STAMP_DIR)/gds
	$(call RUN,gds) klayout -zz -rd design=$(DESIGN) -rd def_file=$(BUILD_DIR)/6_final.def -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd gds_files="$(CELL_GDS) $(MACRO_GDS)" \
	    -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out=$@ -r flow/gds.py > $(LOG_DIR)/gds.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/gds.log; exit 1; }
	@tail -1 $(LOG_DIR)/gds.log; cat $(LOG_DIR)/gds.time

# VIEWS
# Each corner's model is written in a session of its own, because with the slow and fast corners loaded
# together the fast model took the slow corner's minimum periods. Each mode's constraints are written alike.
VIEWS_DIR = $(BUILD_DIR)/views
VIEWS_SDC = $(CONSTRAINTS_DIR)/$(DESIGN)_views.sdc
VIEW_COPIES = $(foreach suffix,v gds,$(VIEWS_DIR)/$(DESIGN).$(suffix))
VIEW_SPEFS = $(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEWS = VIEWS_SDC=$(1) VIEWS_DIR=$(2) VIEWS_SPEF=$(3)

# The views' parasitics are the flow's own extraction, which takes the technology LEF's via resistances as
# sign-off does. Each corner scales it by the capacitance and resistance totals of the kit's maximum and
# minimum rule sets over its nominal set, measured on the r10 layout by make rc-spread, through the SPEF's units.
VIEWS_RC_slow = 1.114 1.110
VIEWS_RC_typ = 1 1
VIEWS_RC_fast = 0.881 0.890

$(VIEWS_DIR)/$(DESIGN).spef: $(BUILD_DIR)/6_final.spef
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEW_SPEFS): $(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_DIR)/$(DESIGN).spef
	sed -e 's/^\*C_UNIT 1 PF$$/*C_UNIT $(word 1,$(VIEWS_RC_$*)) PF/' -e 's/^\*R_UNIT 1 OHM$$/*R_UNIT $(word 2,$(VIEWS_RC_$*)) OHM/' $< > $@.part
	@grep -qx '\*C_UNIT $(word 1,$(VIEWS_RC_$*)) PF' $@.part && grep -qx '\*R_UNIT $(word 2,$(VIEWS_RC_$*)) OHM' $@.part \
	    || { echo "$@: the SPEF units were not set"; exit 1; }
	mv $@.part $@

$(VIEWS_DIR)/$(DESIGN).lef: $(STAMP_DIR)/views $(VIEW_SPEFS)
	@for corner in $(CORNERS); do \
	    CORNER=$$corner $(call VIEWS,$(VIEWS_SDC),$(VIEWS_DIR),$(VIEWS_DIR)/$(DESIGN)_$$corner.spef) $(call RUN,views_$$corner) $(LAYOUT) flow/views.tcl > $(LOG_DIR)/views_$$corner.log 2>&1 \
	        || { tail -20 $(LOG_DIR)/views_$$corner.log; exit 1; }; \
	done
	@for mode in $(MODES); do \
	    CORNER=slow MODE=$$mode $(call VIEWS,,$(VIEWS_DIR),$(VIEWS_DIR)/$(DESIGN)_slow.spef) $(call RUN,views_$$mode) $(LAYOUT) flow/views.tcl > $(LOG_DIR)/views_$$mode.log 2>&1 \
	        || { tail -20 $(LOG_DIR)/views_$$mode.log; exit 1; }; \
	done
	@cat $(foreach name,$(CORNERS) $(MODES),$(LOG_DIR)/views_$(name).time)

$(VIEW_COPIES): $(VIEWS_DIR)/$(DESIGN).%: $(BUILD_DIR)/6_final.%
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# VIEWS CHECK
# Every port's slack through the timing model in a wrapper must agree with flat timing of the netlist and
# SPEF at each corner, within the bounds that scripts/views_check.py states. The kept bad case moves two
# arcs of the model, and the check must fail on exactly those two.
VIEWS_CHECK = python3 scripts/views_check.py --threads $(VIEWS_CHECK_THREADS)
VIEWS_CHECK_THREADS ?= 4
VIEWS_CHECK_DIR = $(REPORTS_DIR)/views_check
VIEWS_BAD_CASE = tests/cases/views_shifted
VIEWS_BAD_DIR = $(BUILD_DIR)/cases/views_shifted
VIEWS_BAD_CORNERS = slow fast
empty :=
space := $(empty) $(empty)
VIEW_MODELS = $(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)

$(VIEW_MODELS): $(VIEWS_DIR)/$(DESIGN).lef

$(VIEWS_BAD_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_BAD_CASE)/shift.py
	@mkdir -p $(VIEWS_BAD_DIR)
	python3 $(VIEWS_BAD_CASE)/shift.py $* $< $@

views-check: views $(foreach corner,$(VIEWS_BAD_CORNERS),$(VIEWS_BAD_DIR)/$(DESIGN)_$(corner).lib)
	@mkdir -p $(VIEWS_CHECK_DIR)
	$(VIEWS_CHECK) --views $(VIEWS_DIR) --layout $(BUILD_DIR) --spef '{views}/{design}_{corner}.spef' --out $(VIEWS_CHECK_DIR) \
	    > $(LOG_DIR)/views_check.log 2>&1; echo $$? > $(VIEWS_CHECK_DIR)/status
	@grep "model at most\|not compared\|tolerance\|views check\|^FAIL" $(LOG_DIR)/views_check.log
	@grep -q "^views check \(passed\|FAILED\)" $(LOG_DIR)/views_check.log \
	    || { tail -5 $(LOG_DIR)/views_check.log; echo "the views check gave no verdict"; exit 1; }
	@if $(VIEWS_CHECK) --views $(VIEWS_BAD_DIR) --corners $(VIEWS_BAD_CORNERS) --flat $(VIEWS_CHECK_DIR) \
	    --out $(VIEWS_CHECK_DIR)/bad_case > $(LOG_DIR)/views_check_bad.log 2>&1; then \
	    echo "the views check passed $(VIEWS_BAD_CASE), which it must fail"; exit 1; \
	fi
	@grep "^FAIL" $(LOG_DIR)/views_check_bad.log
	@{ grep "^FAIL \($(subst $(space),\|,$(VIEWS_BAD_CORNERS))\) " $(LOG_DIR)/views_check.log | cut -d: -f1; \
	    echo "FAIL slow cost_ready setup"; echo "FAIL fast pix_data[0] hold"; } | sort > $(VIEWS_CHECK_DIR)/bad_expected.txt
	@grep "^FAIL" $(LOG_DIR)/views_check_bad.log | cut -d: -f1 | sort > $(VIEWS_CHECK_DIR)/bad_found.txt
	@cmp -s $(VIEWS_CHECK_DIR)/bad_expected.txt $(VIEWS_CHECK_DIR)/bad_found.txt \
	    || { echo "$(VIEWS_BAD_CASE) fails, but not on the two moved arcs beside the layout's own misses"; exit 1; }
	@echo "$(VIEWS_BAD_CASE) fails as it must"
	@exit $$(cat $(VIEWS_CHECK_DIR)/status)

# RC SPREAD
# A measurement for the integration notes, not a check: slack of the routed layout with the kit's minimum,
# nominal and maximum RC rules against the flow's nominal SPEF. It reads the layout and builds nothing.
RC_RULES_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
RC_SPREAD_DIR ?= $(REPORTS_DIR)/rc_spread

rc-spread:
	python3 scripts/rc_spread.py --layout-command "$(LAYOUT)" --layout $(BUILD_DIR) --rules $(RC_RULES_DIR) \
	    --out $(RC_SPREAD_DIR)

# CHECKS
# The check must fail on the kept bad floorplan, or it checks nothing. That case is laid out from the same
# netlist with its own settings, and checked against the flow's own.
FLOOR_CHECK = $(LAYOUT) flow/check_floorplan.tcl
BAD_CASE = tests/cases/floorplan_55
BAD_DIR = $(BUILD_DIR)/cases/floorplan_55

$(STAMP_DIR)/bad_case: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,$< $(BAD_CASE)/settings.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl flow/place.tcl flow/regions.tcl $(FLOW_COMMON) $(FUNC_SDC_FILES),$(LAYOUT))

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

# The routed check fails on a bad macro, an open supply, an unrouted net, a router DRC marker, an unconstrained
# endpoint, a constraint that matches nothing, or negative slack that signoff/pending does not name.
check-routed: $(FINAL_FILES) $(REPORTS_DIR)/timing_final.txt
	@if grep -h "not found\.\|does nothing" $(foreach case,$(ROUTED_TIMING),$(LOG_DIR)/timing_final_$(case).log); then \
	    echo "a constraint matches nothing"; exit 1; \
	fi
	$(LAYOUT) flow/check_routed.tcl > $(LOG_DIR)/check_routed.log 2>&1 || { grep "FAIL\|Error" $(LOG_DIR)/check_routed.log | head -40; exit 1; }
	@grep "routed check" $(LOG_DIR)/check_routed.log

# EQUIVALENCE
# The last netlist of the flow against the RTL as synthesis read it, with the scan outputs taken off both.
equiv: $(BUILD_DIR)/6_final.v
	$(call RUN,equiv) $(EQUIVALENCE) $(BUILD_DIR)/6_final.v $(BUILD_DIR)/1_words.v $(BUILD_DIR)/equiv > $(LOG_DIR)/equiv.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/equiv.log; exit 1; }
	@tail -2 $(LOG_DIR)/equiv.log; cat $(LOG_DIR)/equiv.time

# PICTURES
# Labels and highlights need the GUI, which runs offscreen. The labelled layout is the README's picture.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash
PICTURE_GUI = QT_QPA_PLATFORM=offscreen timeout 900 openroad -gui -no_splash

pictures: $(BUILD_DIR)/3_place.def $(BUILD_DIR)/6_final.def
	DEF=$< STAGE=place $(PICTURE) flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 || { tail -20 $(LOG_DIR)/picture.log; exit 1; }
	DEF=$(BUILD_DIR)/6_final.def STAGE=final $(PICTURE_GUI) flow/picture.tcl > $(LOG_DIR)/picture_final.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/picture_final.log; exit 1; }
	cp $(REPORTS_DIR)/layout_units.png doc/figures/layout_units.png

# TARGETS
# The default goal builds the GDS and the hand-off views: abstract LEF, Liberty by corner, netlist, SPEF
# and SDC.
all: gds views
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_2_pdn.odb
place: $(BUILD_DIR)/3_place.def $(REPORTS_DIR)/timing.txt
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_2_route.odb
eco: $(BUILD_DIR)/5_3_eco.odb
final: $(FINAL_FILES) $(REPORTS_DIR)/timing_final.txt
gds: $(BUILD_DIR)/6_final.gds
views: $(VIEWS_DIR)/$(DESIGN).lef $(VIEW_COPIES) $(VIEWS_DIR)/$(DESIGN).spef $(VIEW_SPEFS)
ci-flow: place check-floorplan check-routed equiv

tool-versions:
	@$(TOOL_VERSIONS)

.PHONY: all synth floorplan place cts route eco final gds views ci-flow check-floorplan check-routed equiv pictures \
    tool-versions views-check rc-spread

include verify.mk
include tools/checks.mk
