include tools/tools.mk
include flow/settings.mk

SHELL := /bin/bash
OPENROAD ?= openroad
PYTHON ?= python3

export RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SYNTH_THREADS

LOGS := $(RESULTS)/logs

# one layout step: STAGE_IN to STAGE_OUT, with its log and run time
define layout_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@start=$$(date +%s); \
	STAGE_IN=$(1) STAGE_OUT=$(2) $(PNR) flow/$(3).tcl > $(LOGS)/$(3).log 2>&1 \
	    || { tail -n 30 $(LOGS)/$(3).log; echo "$(3) failed, see $(LOGS)/$(3).log"; exit 1; }; \
	echo "$(3) $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/runtime.txt
endef

.PHONY: synth floorplan place ci-flow ci-flow-bad flow-checks cells report-regions check-floorplan check-floorplan-bad image timing versions

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) tools/synth.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(LOGS) $(REPORTS)
	@rm -rf $(SYNTH_STAGES)
	@start=$$(date +%s); \
	$(SYNTH) > $(LOGS)/synth.log 2>&1 \
	    || { tail -n 30 $(LOGS)/synth.log; echo "synthesis failed, see $(LOGS)/synth.log"; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/runtime.txt
	@$(PYTHON) scripts/count_cells.py --lib $(SLOW_LIB) $(SYNTH_NETLIST) | tee $(REPORTS)/cells_by_unit.txt

cells: $(SYNTH_NETLIST)
	$(PYTHON) scripts/count_cells.py --lib $(SLOW_LIB) $(SYNTH_NETLIST)

floorplan: $(RESULTS)/2_3_pdn.odb

$(RESULTS)/2_1_floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl flow/regions.tcl flow/settings.mk
	$(call layout_stage,$<,$@,floorplan)

$(RESULTS)/2_2_scan_swap.odb: $(RESULTS)/2_1_floorplan.odb flow/scan_swap.tcl
	$(call layout_stage,$<,$@,scan_swap)

$(RESULTS)/2_3_pdn.odb: $(RESULTS)/2_2_scan_swap.odb flow/pdn.tcl
	$(call layout_stage,$<,$@,pdn)

$(RESULTS)/3_1_global_place.odb: $(RESULTS)/2_3_pdn.odb flow/global_place.tcl flow/regions.tcl
	$(call layout_stage,$<,$@,global_place)

$(RESULTS)/3_2_scan_stitch.odb: $(RESULTS)/3_1_global_place.odb flow/scan_stitch.tcl
	$(call layout_stage,$<,$@,scan_stitch)

$(RESULTS)/3_3_repair.odb: $(RESULTS)/3_2_scan_stitch.odb flow/repair.tcl
	$(call layout_stage,$<,$@,repair)

$(RESULTS)/3_4_detail_place.odb: $(RESULTS)/3_3_repair.odb flow/detail_place.tcl
	$(call layout_stage,$<,$@,detail_place)
	@cp $(RESULTS)/3_4_detail_place.def $(RESULTS)/placed.def

place: $(RESULTS)/3_4_detail_place.odb timing report-regions check-floorplan image

# placed timing in each judged mode, slow corner
timing: $(RESULTS)/3_4_detail_place.odb flow/timing.tcl
	@for mode in $(JUDGE_MODES); do \
	    MODE=$$mode STAGE_IN=$< $(PNR) flow/timing.tcl > $(LOGS)/timing_$$mode.log 2>&1 \
	        || { tail -n 30 $(LOGS)/timing_$$mode.log; exit 1; }; \
	    grep -h "^timing:" $(REPORTS)/timing_$$mode.txt; \
	done

report-regions: $(RESULTS)/placed.def
	@RESULTS=$(RESULTS) $(OPENROAD) -no_init -no_splash -exit scripts/region_util.tcl 2>&1 \
	    | grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^license" | tee $(REPORTS)/regions.txt

check-floorplan: $(RESULTS)/placed.def
	@RESULTS=$(RESULTS) DESIGN_DEF=$(RESULTS)/placed.def DESIGN_EDIT= \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
	    status=$$?; grep "^check" $(LOGS)/check_floorplan.log; exit $$status

# the check must fail on the broken layout and settings kept as a test case
check-floorplan-bad: $(RESULTS)/placed.def
	@RESULTS=$(RESULTS) DESIGN_DEF=$(RESULTS)/placed.def DESIGN_EDIT=tests/cases/floorplan_bad.tcl \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; \
	    status=$$?; grep "^check" $(LOGS)/check_floorplan_bad.log; \
	    if [ $$status -eq 0 ]; then echo "check-floorplan-bad: the check passed a broken layout"; exit 1; fi; \
	    grep -q "^check floorplan: [0-9]* failures" $(LOGS)/check_floorplan_bad.log \
	        || { echo "check-floorplan-bad: the check stopped before its verdict"; exit 1; }; \
	    echo "check-floorplan-bad: the check failed, as it must"

image: $(RESULTS)/placed.def
	@RESULTS=$(RESULTS) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit scripts/layout_image.tcl \
	    > $(LOGS)/image.log 2>&1 || { tail -n 20 $(LOGS)/image.log; exit 1; }
	@echo "image: $(RESULTS)/placed.png"

# synthesis through global placement, then the checks on constraints, macros and supplies
CHECK_MODES := func bist shift flow

ci-flow: $(RESULTS)/3_1_global_place.odb
	@$(MAKE) --no-print-directory flow-checks DESIGN_EDIT=

# the same checks must fail on the broken layout and constraints kept as a test case
ci-flow-bad: $(RESULTS)/3_1_global_place.odb
	@if $(MAKE) --no-print-directory flow-checks DESIGN_EDIT=tests/cases/flow_bad.tcl; then \
	    echo "ci-flow-bad: the checks passed a broken layout"; exit 1; fi; \
	    echo "ci-flow-bad: the checks failed, as they must"

flow-checks:
	@status=0; layout=1; for mode in $(CHECK_MODES); do \
	    MODE=$$mode CHECK_LAYOUT=$$layout RESULTS=$(RESULTS) DESIGN_DEF=$(RESULTS)/3_1_global_place.def \
	        $(OPENROAD) -no_init -no_splash -exit scripts/flow_check.tcl > $(LOGS)/flow_check_$$mode.log 2>&1 || status=1; \
	    grep "^check" $(LOGS)/flow_check_$$mode.log; \
	    grep -q "^check flow $$mode: " $(LOGS)/flow_check_$$mode.log || { echo "ci-flow: the $$mode check stopped early"; status=1; }; \
	    layout=0; \
	done; exit $$status

versions:
	@$(SYNTH_VERSION)
	@$(PNR_VERSION)
	@$(SIM_VERSION)
	@$(EQUIV_VERSION)
