STA ?= sta
READBACK := $(RESULTS)/readback

.PHONY: read-views read-views-bad route-abstract route-abstract-bad bist-sim bist-sim-bad bist-sim-timed bist-sim-timed-bad

# each view read back once: the abstract, both netlists, the SPEF and each
# mode's SDC in the layout tool, each timing model in OpenSTA behind a wrapper
VIEW_NETLISTS := $(TOP):func $(TOP):bist $(TOP):shift $(TOP)_power:func
VIEW_MODELS := func:slow func:typ func:fast shift:slow shift:fast

# ABSTRACT, NETLIST, MODE, LOG: the abstract, then a netlist with the SPEF and a mode's SDC
define read_abstract
	ABSTRACT=$(1) NETLIST=$(2) SPEF=$(RESULTS)/views/$(TOP).spef SDC=$(RESULTS)/views/$(TOP)_$(3).sdc \
	    FINAL_DEF=$(RESULTS)/final.def $(PNR) scripts/read_views.tcl > $(4) 2>&1; \
	    status=$$?; grep -h "^views\|^check" $(4); \
	    grep -q "^check views: [0-9]* failures" $(4) || { echo "read-views: stopped early, see $(4)"; status=1; }
endef

# MODE, CORNER, MODEL, LOG: one timing model in a wrapper
define read_model
	TOP=$(TOP) MODE=$(1) CORNER=$(2) MODEL=$(3) RESULTS=$(RESULTS) REPORTS=$(REPORTS) \
	    $(STA) -no_splash -exit scripts/read_models.tcl > $(4) 2>&1; \
	    status=$$?; grep -h "^models\|^check" $(4); \
	    grep -q "^check models: .* [0-9]* failures" $(4) || { echo "read-views: stopped early, see $(4)"; status=1; }
endef

read-views:
	@mkdir -p $(LOGS)
	@failed=0; \
	for run in $(VIEW_NETLISTS); do \
	    netlist=$${run%:*}; mode=$${run#*:}; \
	    $(call read_abstract,$(RESULTS)/views/$(TOP).lef,$(RESULTS)/views/$$netlist.v,$$mode,$(LOGS)/read_views_$${netlist}_$$mode.log); \
	    [ $$status -eq 0 ] || failed=1; \
	done; \
	for run in $(VIEW_MODELS); do \
	    mode=$${run%:*}; corner=$${run#*:}; \
	    model=$$(ls $(RESULTS)/views/$(TOP)_$${mode}_$${corner}_*.lib) || { failed=1; continue; }; \
	    $(call read_model,$$mode,$$corner,$$model,$(LOGS)/read_models_$${mode}_$$corner.log); \
	    [ $$status -eq 0 ] || failed=1; \
	done; \
	[ $$failed -eq 0 ] || { echo "read-views: FAILED"; exit 1; }; \
	echo "read-views: every view loads and meets its checks"

# both checks must fail on the broken abstract and model kept as test cases
read-views-bad:
	@mkdir -p $(LOGS) $(READBACK)
	@sed -f tests/cases/abstract_bad.sed $(RESULTS)/views/$(TOP).lef > $(READBACK)/abstract_bad.lef
	@sed -f tests/cases/model_wrong_clock.sed $(RESULTS)/views/$(TOP)_func_slow_*.lib > $(READBACK)/model_wrong_clock.lib
	@$(call read_abstract,$(READBACK)/abstract_bad.lef,$(RESULTS)/views/$(TOP).v,func,$(LOGS)/read_views_bad.log); \
	    if [ $$status -eq 0 ]; then echo "read-views-bad: the abstract check passed a broken abstract"; exit 1; fi; \
	    grep -q "FAIL pin comp_tdata\[0\] lies on no edge" $(LOGS)/read_views_bad.log \
	        && grep -q "FAIL the abstract uses TopMetal2" $(LOGS)/read_views_bad.log \
	        || { echo "read-views-bad: the abstract check missed a fault"; exit 1; }
	@$(call read_model,func,slow,$(READBACK)/model_wrong_clock.lib,$(LOGS)/read_models_bad.log); \
	    if [ $$status -eq 0 ]; then echo "read-views-bad: the model check passed a model on the wrong clock"; exit 1; fi; \
	    grep -q "FAIL comp_tdata\[0\] has no max arc on clk" $(LOGS)/read_models_bad.log \
	        || { echo "read-views-bad: the model check missed the wrong clock"; exit 1; }
	@echo "read-views-bad: both checks failed, as they must"

# the abstract as a chip's router sees it: the block placed in a die of its
# own, one chip port on the die edge nearest each pin, every net routed
ROUTE_ABSTRACT = TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SITE=$(SITE) TOP=$(TOP) $(PNR) scripts/route_abstract.tcl

route-abstract: $(RESULTS)/views/$(TOP).lef
	@mkdir -p $(LOGS)
	@ABSTRACT=$< WORK=$(READBACK)/route $(ROUTE_ABSTRACT) > $(LOGS)/route_abstract.log 2>&1; \
	    status=$$?; grep -h "abstract route" $(LOGS)/route_abstract.log; \
	    grep -q "^check abstract route: [0-9]* failures" $(LOGS)/route_abstract.log \
	        || { echo "route-abstract: stopped early, see $(LOGS)/route_abstract.log"; status=1; }; \
	    exit $$status

# the router must fail to reach a pin drawn inside the abstract
route-abstract-bad: $(RESULTS)/views/$(TOP).lef
	@mkdir -p $(LOGS) $(READBACK)
	@sed -f tests/cases/abstract_bad.sed $< > $(READBACK)/abstract_bad.lef
	@ABSTRACT=$(READBACK)/abstract_bad.lef WORK=$(READBACK)/route_bad $(ROUTE_ABSTRACT) > $(LOGS)/route_abstract_bad.log 2>&1; \
	    status=$$?; grep -h "abstract route" $(LOGS)/route_abstract_bad.log; \
	    if [ $$status -eq 0 ]; then echo "route-abstract-bad: the chip's route reached a buried pin"; exit 1; fi; \
	    grep -q "^check abstract route: [1-9][0-9]* failures" $(LOGS)/route_abstract_bad.log \
	        || { echo "route-abstract-bad: the trial stopped before its verdict"; exit 1; }; \
	    echo "route-abstract-bad: the trial failed, as it must"

# memory test on the final netlist: start from APB, every macro in parallel,
# then a stuck read bit on a composite macro of the north row and on a local
# and a soft macro of the south row, and the block's own injection
BIST_DB ?= $(FINAL_DB)
BIST_NETLIST ?= $(RESULTS)/sim/final.v
BIST_FAULTS ?= 2,9,12
BIST_INJECTS ?= 5,13
# row of each macro from the final DEF: north above the die's middle
BIST_ROWS = $$(awk '/^DIEAREA/ {middle = $$8 / 2} /^ *- g_sram.*$(MACRO)/ { \
	    match($$2, /[0-9]+/); for (field = 1; field <= NF; field++) if ($$field == "(") break; \
	    printf "+row%s=%s ", substr($$2, RSTART, RLENGTH), ($$(field + 2) > middle ? "north" : "south")}' $(RESULTS)/final.def)

$(RESULTS)/sim/final.v: $(BIST_DB) scripts/write_netlist.tcl
	@mkdir -p $(LOGS) $(RESULTS)/sim
	@STAGE_IN=$< NETLIST=$@ DESIGN_EDIT= \
	    $(PNR) scripts/write_netlist.tcl > $(LOGS)/sim_final.log 2>&1 || { tail -n 20 $(LOGS)/sim_final.log; exit 1; }

$(RESULTS)/sim/bist_data_cut.v: $(BIST_DB) scripts/write_netlist.tcl tests/cases/bist_data_cut.tcl
	@mkdir -p $(LOGS) $(RESULTS)/sim
	@STAGE_IN=$< NETLIST=$@ DESIGN_EDIT=tests/cases/bist_data_cut.tcl \
	    $(PNR) scripts/write_netlist.tcl > $(LOGS)/sim_bist_data_cut.log 2>&1 || { tail -n 20 $(LOGS)/sim_bist_data_cut.log; exit 1; }

bist-sim: $(BIST_NETLIST) $(RESULTS)/final.def
	@[ $$(echo $(BIST_ROWS) | wc -w) -eq 14 ] || { echo "bist-sim: no row for every macro in $(RESULTS)/final.def"; exit 1; }
	$(call gate_sim,bist_gate_tb,$<,$(BIST_ROWS) +faults=$(BIST_FAULTS) +injects=$(BIST_INJECTS))

# the bench must fail on a netlist whose BIST data into macro 5 is miswired
BIST_BAD_LOG = $(LOGS)/bist_gate_tb_bist_data_cut.log

bist-sim-bad: $(RESULTS)/sim/bist_data_cut.v $(RESULTS)/final.def
	@$(GATE_SIM) bist_gate_tb $(CELL_MODELS) $< scripts/bist_gate_tb.sv $(BIST_ROWS) > $(BIST_BAD_LOG) 2>&1; \
	    status=$$?; grep -h "MISMATCH\|PASS\|FAIL" $(BIST_BAD_LOG); \
	    if [ $$status -eq 0 ] && grep -q "^BIST PASS" $(BIST_BAD_LOG); then \
	        echo "bist-sim-bad: the simulation passed a miswired macro"; exit 1; fi; \
	    grep -q "^bist: run clean macro 5 .* flag 1 expected 0 MISMATCH" $(BIST_BAD_LOG) \
	        || { echo "bist-sim-bad: the simulation missed macro 5"; exit 1; }; \
	    echo "bist-sim-bad: the simulation failed, as it must"

# the same memory test with the routed layout's delays at the slow and the
# fast corner, each corner's SDF written in a layout session of its own
SDF_DIR = $(RESULTS)/sdf
BIST_SPEF ?= $(RESULTS)/views/$(TOP).spef
BIST_TIMED_CORNERS ?= slow:MAXIMUM fast:MINIMUM
BIST_TIMED_SDF = $(foreach run,$(BIST_TIMED_CORNERS),$(SDF_DIR)/bist_$(firstword $(subst :, ,$(run))).sdf \
	$(SDF_DIR)/async_$(firstword $(subst :, ,$(run))).sdf)

$(SDF_DIR)/$(TOP)_%.sdf: $(BIST_DB) $(BIST_SPEF) scripts/write_sdf.tcl
	@mkdir -p $(LOGS) $(SDF_DIR)
	@CORNER=$* STAGE_IN=$< SPEF=$(BIST_SPEF) SDF=$@ \
	    $(PNR) scripts/write_sdf.tcl > $(LOGS)/write_sdf_$*.log 2>&1 || { tail -n 20 $(LOGS)/write_sdf_$*.log; exit 1; }

.PRECIOUS: $(SDF_DIR)/$(TOP)_%.sdf

$(SDF_DIR)/bist_%.sdf: $(SDF_DIR)/$(TOP)_%.sdf scripts/sdf_bist_read.sed
	@sed -f scripts/sdf_bist_read.sed $< > $@

# pclk at 20.02 ns from 3.1 ns sweeps its phase to clk over every clk period
# many times in a run, so the SDF for it drops the checks that asynchronous
# inputs may break at the synchronizers
BIST_ASYNC_CLOCKS ?= +pclk_half_ps=10010 +pclk_delay_ps=3100

$(SDF_DIR)/async_%.sdf: $(SDF_DIR)/bist_%.sdf scripts/sdf_async.awk
	@awk -f scripts/sdf_async.awk $< $< > $@

# VALUES, SDF, NAME, PLUSARGS: the bench with delays, setting status from the
# bench and timing from the timing checks. The checks count from the release
# of the resets, because unreset flops that settle from X just before the
# first clock edges may violate.
define timed_bist
start=$$(date +%s); \
	$(call TIMED_SIM,$(LOGS)/bist_timing_$(3).txt) bist_gate_tb $(CELL_MODELS) $(BIST_NETLIST) scripts/bist_gate_tb.sv \
	    $(BIST_ROWS) +sdf=$(2) +sdf_values=$(1) $(4) > $(LOGS)/bist_gate_tb_$(3).log 2>&1; \
	status=$$?; grep -q "^BIST PASS" $(LOGS)/bist_gate_tb_$(3).log || status=1; \
	echo "bist $(3) $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/runtime.txt; \
	grep -h "^[a-z]*: \|PASS\|FAIL" $(LOGS)/bist_gate_tb_$(3).log; \
	$(TIMED_SIM_CHECK) $(LOGS)/bist_gate_tb_$(3).log $(LOGS)/bist_timing_$(3).txt \
	    "$$(sed -n 's/^bist: resets released at \([0-9]*\) ps$$/\1/p' $(LOGS)/bist_gate_tb_$(3).log)" \
	    > $(LOGS)/bist_timing_$(3).log; \
	timing=$$?; cat $(LOGS)/bist_timing_$(3).log
endef

bist-sim-timed: $(BIST_NETLIST) $(RESULTS)/final.def $(BIST_TIMED_SDF)
	@[ $$(echo $(BIST_ROWS) | wc -w) -eq 14 ] || { echo "bist-sim-timed: no row for every macro in $(RESULTS)/final.def"; exit 1; }
	@failed=0; \
	for run in $(BIST_TIMED_CORNERS); do \
	    corner=$${run%:*}; values=$${run#*:}; \
	    $(call timed_bist,$$values,$(SDF_DIR)/bist_$$corner.sdf,timed_$$corner,+faults=$(BIST_FAULTS) +injects=$(BIST_INJECTS)); \
	    [ $$status -eq 0 ] && [ $$timing -eq 0 ] || { echo "bist-sim-timed: failed at the $$corner corner"; failed=1; }; \
	    $(call timed_bist,$$values,$(SDF_DIR)/async_$$corner.sdf,async_$$corner,+faults=$(BIST_FAULTS) +injects=$(BIST_INJECTS) $(BIST_ASYNC_CLOCKS)); \
	    [ $$status -eq 0 ] && [ $$timing -eq 0 ] || { echo "bist-sim-timed: failed at the $$corner corner with pclk out of step"; failed=1; }; \
	done; \
	[ $$failed -eq 0 ] || exit 1; \
	echo "bist-sim-timed: every flag as expected and no timing violation after reset, with $(notdir $(BIST_TIMED_SDF))"

# macro 10's read arcs beyond the clk period, at the slow corner. At 12 ns the
# data land a cycle late and only its flag may be set. At 10.45 ns they land
# in the setup window of its read register, and only those flops may violate.
BIST_LATE_MACRO = 10

bist-sim-timed-bad: $(SDF_DIR)/bist_slow.sdf $(BIST_NETLIST) $(RESULTS)/final.def
	@sed -f tests/cases/bist_read_late.sed $< > $(SDF_DIR)/read_late.sdf
	@sed -f tests/cases/bist_read_setup.sed $< > $(SDF_DIR)/read_setup.sdf
	@$(call timed_bist,MAXIMUM,$(SDF_DIR)/read_late.sdf,read_late); \
	    if [ $$status -eq 0 ]; then echo "bist-sim-timed-bad: the simulation passed a late read"; exit 1; fi; \
	    [ $$(grep -c "MISMATCH" $(LOGS)/bist_gate_tb_read_late.log) -eq 1 ] \
	        && grep -q "^bist: run clean macro $(BIST_LATE_MACRO) .* flag 1 expected 0 MISMATCH" $(LOGS)/bist_gate_tb_read_late.log \
	        || { echo "bist-sim-timed-bad: the late read did not flag macro $(BIST_LATE_MACRO) alone"; exit 1; }
	@$(call timed_bist,MAXIMUM,$(SDF_DIR)/read_setup.sdf,read_setup); \
	    if [ $$timing -eq 0 ]; then echo "bist-sim-timed-bad: the timing checks passed a read inside the setup window"; exit 1; fi; \
	    grep -q "^timing: [0-9]* [^ ]*setup on .*\.g_sram\[$(BIST_LATE_MACRO)\]\.u_sram\.dout\[" $(LOGS)/bist_timing_read_setup.log \
	        && ! grep "^timing: [0-9]* [^ ]* on " $(LOGS)/bist_timing_read_setup.log | grep -v "\.g_sram\[$(BIST_LATE_MACRO)\]\.u_sram\.dout\[" \
	        && [ $$(grep -c "MISMATCH" $(LOGS)/bist_gate_tb_read_setup.log) -eq 1 ] \
	        && grep -q "^bist: run clean macro $(BIST_LATE_MACRO) .* MISMATCH" $(LOGS)/bist_gate_tb_read_setup.log \
	        || { echo "bist-sim-timed-bad: the read inside the setup window did not fail on macro $(BIST_LATE_MACRO) alone"; exit 1; }
	@echo "bist-sim-timed-bad: both late reads failed on macro $(BIST_LATE_MACRO) alone, as they must"
