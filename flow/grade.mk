# the 125 MHz grade: the present sources with clk at 8 ns in func and bist,
# from synthesis through global route, in a folder of its own
GRADE_RESULTS ?= build/trial125/pcc
GRADE_SDC := constraints/grade
GRADE_MODES := func bist
GRADE_THREADS := 8
# a built copy of release 1.0 to take in place of a rebuild from its commit
GRADE_BASE_COPY ?=

# the grade's SDC files source the shared ones a folder up (SYNTH_SDC_ROOT)
GRADE_MAKE = $(MAKE) --no-print-directory RESULTS=$(GRADE_RESULTS) REPORTS=$(GRADE_RESULTS)/reports \
	BASE_DIR=$(GRADE_RESULTS)/release_1_0 SYNTH_SDC=$(GRADE_SDC)/func.sdc FLOW_SDC=$(GRADE_SDC)/flow.sdc \
	$(SYNTH_SDC_ROOT) PNR_THREADS=$(GRADE_THREADS) SYNTH_THREADS=$(GRADE_THREADS)

.PHONY: trial-125 trial-125-timing trial-125-bad grade-base grade-timing grade-timing-bad

trial-125: grade-base
	@$(GRADE_MAKE) $(GRADE_RESULTS)/5_1_global_route.odb
	@$(GRADE_MAKE) grade-timing

# the reports alone; GRADE_DB and GRADE_OUT time another layout the same way
trial-125-timing:
	@$(GRADE_MAKE) grade-timing

trial-125-bad:
	@$(GRADE_MAKE) grade-timing-bad

grade-base:
	@if [ -n "$(GRADE_BASE_COPY)" ] && [ ! -d $(GRADE_RESULTS)/release_1_0 ]; then \
	    [ "$$(cat $(GRADE_BASE_COPY)/commit.txt)" = "$$(git rev-parse $(RELEASE_1_0))" ] \
	        || { echo "grade-base: $(GRADE_BASE_COPY) is not release 1.0"; exit 1; }; \
	    mkdir -p $(GRADE_RESULTS) && cp -a $(GRADE_BASE_COPY) $(GRADE_RESULTS)/release_1_0; \
	fi

# the grade's constraints rebuild its own synthesis and floorplan only, and
# its reports run only in its own folder
ifeq ($(RESULTS),$(GRADE_RESULTS))
$(SYNTH_NETLIST): $(wildcard $(GRADE_SDC)/*.sdc)
$(RESULTS)/2_1_floorplan.odb: $(GRADE_SDC)/flow.sdc

# setup at slow and hold at fast in each mode, on the global route's
# parasitic estimate, with every endpoint in a class
GRADE_STAGE ?= 5_1_global_route
GRADE_DB ?= $(RESULTS)/$(GRADE_STAGE).odb
GRADE_OUT ?= $(REPORTS)
GRADE_CLASSES ?=

grade-timing: $(GRADE_DB) scripts/grade_timing.tcl
	@mkdir -p $(GRADE_OUT)
	@status=0; for mode in $(GRADE_MODES); do \
	    MODE=$$mode MODE_SDC=$(GRADE_SDC)/$$mode.sdc STAGE_IN=$< GRADE_CLASSES=$(GRADE_CLASSES) \
	        GRADE_REPORT=$(GRADE_OUT)/grade_timing_$$mode.txt \
	        $(PNR) scripts/grade_timing.tcl > $(GRADE_OUT)/grade_timing_$$mode.log 2>&1 || status=1; \
	    grep -h "^grade" $(GRADE_OUT)/grade_timing_$$mode.log; \
	    grep -q "^grade timing $$mode: done" $(GRADE_OUT)/grade_timing_$$mode.log \
	        || { echo "grade-timing: the $$mode report stopped early, see $(GRADE_OUT)/grade_timing_$$mode.log"; status=1; }; \
	done; exit $$status

# the classification must stop on an endpoint that no class takes: here the
# class of other datapath and control is left out
grade-timing-bad: $(GRADE_DB) scripts/grade_timing.tcl
	@mkdir -p $(LOGS)
	@MODE=func MODE_SDC=$(GRADE_SDC)/func.sdc STAGE_IN=$< GRADE_CLASSES="-control" \
	    GRADE_REPORT=$(LOGS)/grade_timing_bad.txt \
	    $(PNR) scripts/grade_timing.tcl > $(LOGS)/grade_timing_bad.log 2>&1; \
	    status=$$?; grep -h "^grade" $(LOGS)/grade_timing_bad.log; \
	    if [ $$status -eq 0 ]; then echo "grade-timing-bad: the report passed an endpoint without a class"; exit 1; fi; \
	    grep -q "^grade timing func: FAIL .* without a class" $(LOGS)/grade_timing_bad.log \
	        || { echo "grade-timing-bad: the report stopped for another reason"; exit 1; }; \
	    echo "grade-timing-bad: the report failed, as it must"
else
grade-timing grade-timing-bad:
	@echo "$@: the grade's reports run in $(GRADE_RESULTS), by make trial-125, trial-125-timing or trial-125-bad"; exit 1
endif
