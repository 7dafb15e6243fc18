include tools/tools.mk
include flow/settings.mk
include flow/borders.mk

FINAL_STAGE := 6_1_fill
FINAL_DB = $(RESULTS)/$(FINAL_STAGE).odb

include flow/backend.mk
include flow/releases.mk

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

.PHONY: synth floorplan place ci-flow ci-flow-bad flow-checks cells report-regions check-floorplan check-floorplan-bad image timing versions \
	ci ci-function ci-early equiv equiv-bad scan-sim scan-sim-bad xsim xsim-bad handoff signoff bist-ir

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) tools/synth.tcl $(wildcard constraints/*.sdc) $(SYNTH_BORDERS_USED)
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

$(RESULTS)/2_1_floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl flow/regions.tcl flow/settings.mk $(FROZEN_PINS)
	$(call layout_stage,$<,$@,floorplan)

$(RESULTS)/2_2_scan_swap.odb: $(RESULTS)/2_1_floorplan.odb flow/scan_swap.tcl
	$(call layout_stage,$<,$@,scan_swap)

$(RESULTS)/2_3_pdn.odb: $(RESULTS)/2_2_scan_swap.odb flow/pdn.tcl
	$(call layout_stage,$<,$@,pdn)

$(RESULTS)/3_1_global_place.odb: $(RESULTS)/2_3_pdn.odb flow/global_place.tcl flow/regions.tcl
	$(call layout_stage,$<,$@,global_place)

$(RESULTS)/3_2_scan_stitch.odb: $(RESULTS)/3_1_global_place.odb flow/scan_stitch.tcl flow/spare_flops.tcl flow/spare_places.tcl
	$(call layout_stage,$<,$@,scan_stitch)

$(RESULTS)/3_3_repair.odb: $(RESULTS)/3_2_scan_stitch.odb flow/repair.tcl
	$(call layout_stage,$<,$@,repair)

$(RESULTS)/3_4_detail_place.odb: $(RESULTS)/3_3_repair.odb flow/detail_place.tcl
	$(call layout_stage,$<,$@,detail_place)
	@cp $(RESULTS)/3_4_detail_place.def $(RESULTS)/placed.def

$(RESULTS)/placed.def: $(RESULTS)/3_4_detail_place.odb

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

PLACED_DEF ?= $(RESULTS)/placed.def

check-floorplan: $(PLACED_DEF)
	@RESULTS=$(RESULTS) DESIGN_DEF=$(PLACED_DEF) DESIGN_EDIT= \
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

# continuous integration: every step runs, and any failure fails the whole
CI_STEPS := ci-function ci-flow equiv ci-early check-floorplan
# a folder of its own, so that CI never touches the layout that sign-off reads
CI_RESULTS ?= build/ci
CI_CORES ?= 8
SIGNOFF_OUT ?= build/signoff

ci:
	@status=0; for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step RESULTS=$(CI_RESULTS) REPORTS=$(CI_RESULTS)/reports || { echo "ci: $$step FAILED"; status=1; }; \
	    echo "ci: $$step $$(( $$(date +%s) - start )) s"; \
	done; exit $$status

ci-function:
	signoff run signoff/pcc.toml -j $(CI_CORES) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci-function

ci-early: $(RESULTS)/3_2_scan_stitch.odb
	signoff run signoff/pcc.toml -j $(CI_CORES) --early $(RESULTS)/3_2_scan_stitch.def --out $(SIGNOFF_OUT)/ci-early

# the last netlist of the CI flow, stitched, against the RTL in functional mode
CLOCK_PORTS := $(shell $(PYTHON) -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')

EQUIV_DIR ?= $(RESULTS)/equiv
EQUIV_STAGE ?= 3_2_scan_stitch

equiv: $(RESULTS)/$(EQUIV_STAGE).odb scripts/write_netlist.tcl
	@mkdir -p $(LOGS) $(EQUIV_DIR)
	@STAGE_IN=$< NETLIST=$(EQUIV_DIR)/stitched.v NETLIST_COPY=$(EQUIV_DIR)/netlist.v DESIGN_EDIT=$(EQUIV_EDIT) \
	    REMOVED_PORTS=scan_out $(PNR) scripts/write_netlist.tcl > $(EQUIV_DIR)/write_netlist.log 2>&1 \
	    || { tail -n 20 $(EQUIV_DIR)/write_netlist.log; exit 1; }
	@CLOCK_PORTS="$(CLOCK_PORTS)" HELD_INPUTS="$(SCAN_ENABLE)=0" REMOVED_PORTS=scan_out \
	    $(EQUIV_CHECK) $(RESULTS) $(EQUIV_DIR)/netlist.v

# the check must find the difference, not merely give no answer
equiv-bad: $(RESULTS)/3_2_scan_stitch.odb
	@$(MAKE) --no-print-directory equiv EQUIV_DIR=$(RESULTS)/equiv_bad EQUIV_EDIT=tests/cases/unreset_control.tcl \
	    | tee $(LOGS)/equiv_bad.log; \
	    grep -q "^equiv: exit 1," $(LOGS)/equiv_bad.log \
	        || { echo "equiv-bad: the check did not find the unreset register"; exit 1; }; \
	    echo "equiv-bad: the check failed, as it must"

# gate-level simulations of the placed netlist; a case of tests/cases of the
# same name edits the layout before the netlist is written
SIM_DB ?= $(RESULTS)/3_4_detail_place.odb
CELL_MODELS := $(addprefix $(KIT_REF)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v) \
	$(addprefix $(KIT_REF)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v $(MACRO).v)

$(RESULTS)/sim/%.v: $(SIM_DB) scripts/write_netlist.tcl
	@mkdir -p $(LOGS) $(RESULTS)/sim
	@STAGE_IN=$< NETLIST=$@ DESIGN_EDIT=$(wildcard tests/cases/$*.tcl) \
	    $(PNR) scripts/write_netlist.tcl > $(LOGS)/sim_$*.log 2>&1 || { tail -n 20 $(LOGS)/sim_$*.log; exit 1; }
$(RESULTS)/sim/scan_cut.v: tests/cases/scan_cut.tcl
$(RESULTS)/sim/unreset_control.v: tests/cases/unreset_control.tcl

# NAME, NETLIST: the bench scripts/NAME.sv on a netlist; passes on its PASS line
define gate_sim
	@$(GATE_SIM) $(1) $(CELL_MODELS) $(2) scripts/$(1).sv $(3) > $(LOGS)/$(1)_$(notdir $(2:.v=)).log 2>&1; \
	    status=$$?; grep -h "^[a-z]*: \|PASS\|FAIL" $(LOGS)/$(1)_$(notdir $(2:.v=)).log; \
	    [ $$status -eq 0 ] && grep -q "^[A-Z]* PASS" $(LOGS)/$(1)_$(notdir $(2:.v=)).log \
	        || { echo "$(1) failed on $(2), see $(LOGS)/$(1)_$(notdir $(2:.v=)).log"; exit 1; }
endef

# every scan flop of the netlist on the chains that the stitch reported
SCAN_REPORT ?= $(REPORTS)/scan_chains.txt
SCAN_ARGS = $$(awk '{printf "+length%s=%s +clock%s=%s ", $$2, $$4, $$2, $$3}' $(SCAN_REPORT))
scan_flops = $$(awk '{total += $$4} END {print total}' $(SCAN_REPORT)) -eq $$(grep -c "^ *$(SCAN_CELL:_1=)_[0-9]* " $(1))

SIM_NETLIST ?= $(RESULTS)/sim/design.v

scan-sim: $(SIM_NETLIST)
	@[ $(call scan_flops,$<) ] || { echo "scan-sim: the chains do not hold every scan flop of $<"; exit 1; }
	$(call gate_sim,scan_shift_tb,$<,$(SCAN_ARGS))

scan-sim-bad: $(RESULTS)/sim/scan_cut.v
	@if $(MAKE) --no-print-directory scan-sim SIM_NETLIST=$<; then \
	    echo "scan-sim-bad: the simulation passed a cut chain"; exit 1; fi; \
	    grep -q "chain 4 FAIL" $(LOGS)/scan_shift_tb_scan_cut.log \
	        || { echo "scan-sim-bad: the simulation missed the cut in chain 4"; exit 1; }; \
	    echo "scan-sim-bad: the simulation failed, as it must"

xsim: $(SIM_NETLIST)
	$(call gate_sim,reset_x_tb,$<)

xsim-bad: $(RESULTS)/sim/unreset_control.v
	@if $(MAKE) --no-print-directory xsim SIM_NETLIST=$<; then \
	    echo "xsim-bad: the simulation passed an unreset res_tvalid"; exit 1; fi; \
	    grep -q "^xsim: res_tvalid unknown" $(LOGS)/reset_x_tb_unreset_control.log \
	        || { echo "xsim-bad: the simulation missed the unreset res_tvalid"; exit 1; }; \
	    echo "xsim-bad: the simulation failed, as it must"

# hand-off views and the whole sign-off, with the project's own checks on the final layout
handoff: final views read-views route-abstract bist-sim bist-sim-timed compare-views

SIGNOFF_OWN := check-floorplan check-spares check-density clock-report scan-sim xsim prove-mutants bist-ir

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

# the drop with BIST activity, the project's own analysis beside the sign-off
bist-ir:
	signoff run signoff/pcc_bist.toml -j $(CI_CORES) --only power,ir --out $(SIGNOFF_OUT)/bist

# the reference netlist of the present RTL, the hand-off views of the release, then every check
signoff: synth handoff
	@status=0; \
	signoff run signoff/pcc.toml -j $(CI_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pcc || status=1; \
	for step in $(SIGNOFF_OWN); do \
	    $(MAKE) --no-print-directory $$step SIM_DB=$(FINAL_DB) SPARES_DB=$(FINAL_STAGE).odb CLOCK_STAGE=$(FINAL_STAGE) \
	        || { echo "signoff: $$step FAILED"; status=1; }; \
	done; exit $$status

versions:
	@$(SYNTH_VERSION)
	@$(PNR_VERSION)
	@$(SIM_VERSION)
	@$(EQUIV_VERSION)

include flow/handoff.mk
include flow/density.mk
include flow/mutants.mk
include flow/power.mk
include flow/grade.mk
