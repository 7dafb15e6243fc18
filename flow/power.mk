# power of a sign-off run by group and unit, and activity of the RTL in the
# workload run, for the power records
POWER_RUN ?= $(SIGNOFF_OUT)/pcc
POWER_DIR ?= build/power

ACTIVITY_DIR ?= build/activity
ACTIVITY_TEST ?= test=workload
ACTIVITY_FROM ?= b2b_start_ns
ACTIVITY_TO ?= b2b_end_ns
ACTIVITY_BANKS ?= 40

BENCH_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
CLOCK_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
ACTIVITY_FILES = $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) $(ACTIVITY_DIR)/probe.sv

# a FIGURE of the first run's log, or a time in ns as given
window_time = $$(case "$(1)" in *[!0-9.]*) awk '$$1 == "FIGURE" && $$2 == "$(1)" {print $$3}' $(2);; *) echo "$(1)";; esac)

.PHONY: power-breakdown power-breakdown-bad activity

power-breakdown:
	@mkdir -p $(POWER_DIR)
	@$(PYTHON) scripts/power_breakdown.py $(POWER_RUN) --tsv $(POWER_DIR)/units.tsv

# the breakdown must refuse a run whose instances do not add up to its figures
power-breakdown-bad:
	@mkdir -p $(POWER_DIR)
	@if $(PYTHON) scripts/power_breakdown.py tests/cases/power_unbalanced > $(POWER_DIR)/breakdown_bad.log 2>&1; then \
	    echo "power-breakdown-bad: the breakdown passed an unbalanced run"; exit 1; fi; \
	    grep -q "groups do not add up" $(POWER_DIR)/breakdown_bad.log \
	        || { cat $(POWER_DIR)/breakdown_bad.log; echo "power-breakdown-bad: the breakdown stopped for another reason"; exit 1; }; \
	    echo "power-breakdown-bad: the breakdown failed, as it must"


activity: $(SYNTH_NETLIST) scripts/activity_probe.py scripts/activity_report.py
	@mkdir -p $(ACTIVITY_DIR)
	$(PYTHON) scripts/activity_probe.py --record $(REPORTS)/synth_registers.txt --netlist $(SYNTH_NETLIST) \
	    --gate-cell $(CLOCK_GATE_CELL) --probe $(ACTIVITY_DIR)/probe.sv --map $(ACTIVITY_DIR)/map.tsv

	@$(call RTL_SIM,$(BENCH_TOP) pcc_activity_probe,$(ACTIVITY_FILES) +$(ACTIVITY_TEST) +period_ns=$(CLOCK_PERIOD)) \
	    > $(ACTIVITY_DIR)/figures.log 2>&1 || { tail -n 20 $(ACTIVITY_DIR)/figures.log; echo "activity: the first run failed"; exit 1; }

	@from=$(call window_time,$(ACTIVITY_FROM),$(ACTIVITY_DIR)/figures.log); \
	to=$(call window_time,$(ACTIVITY_TO),$(ACTIVITY_DIR)/figures.log); \
	[ -n "$$from" ] && [ -n "$$to" ] || { echo "activity: no time for $(ACTIVITY_FROM) or $(ACTIVITY_TO) in $(ACTIVITY_DIR)/figures.log"; exit 1; }; \
	echo "activity: window $$from to $$to ns"; \
	$(call RTL_SIM,$(BENCH_TOP) pcc_activity_probe,$(ACTIVITY_FILES) +$(ACTIVITY_TEST) +period_ns=$(CLOCK_PERIOD) \
	    +activity_from_ns=$$from +activity_to_ns=$$to) > $(ACTIVITY_DIR)/activity.log 2>&1 \
	    || { tail -n 20 $(ACTIVITY_DIR)/activity.log; echo "activity: the counting run failed"; exit 1; }

	$(PYTHON) scripts/activity_report.py --map $(ACTIVITY_DIR)/map.tsv --log $(ACTIVITY_DIR)/activity.log \
	    --banks $(ACTIVITY_BANKS) --tsv $(ACTIVITY_DIR)/counts.tsv > $(ACTIVITY_DIR)/activity.txt
	@cat $(ACTIVITY_DIR)/activity.txt
