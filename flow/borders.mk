# a later change's reference keeps the release's border times, which the
# release commit's own synthesis writes again from a tree taken from history
BORDERS_RELEASE ?=
BORDERS_DIR ?= $(RESULTS)/release_borders
RELEASE_BORDERS = $(BORDERS_DIR)/build/pcc/reports/borders.txt

.PHONY: release-borders synth-reference FORCE

$(BORDERS_DIR)/commit.txt: FORCE
	@[ -n "$(BORDERS_RELEASE)" ] || { echo "release-borders: BORDERS_RELEASE must name the release commit"; exit 1; }
	@want=$$(git rev-parse --verify --quiet "$(BORDERS_RELEASE)^{commit}") \
	    || { echo "release-borders: $(BORDERS_RELEASE) is no commit"; exit 1; }; \
	if [ "$$(cat $@ 2>/dev/null)" != "$$want" ]; then \
	    rm -rf $(BORDERS_DIR) && mkdir -p $(BORDERS_DIR) && \
	    git archive $$want | tar -x -C $(BORDERS_DIR) && echo "$$want" > $@; \
	fi

# the border times only fit a synthesis of the version that the release lists
$(RELEASE_BORDERS): $(BORDERS_DIR)/commit.txt
	@version="$$($(SYNTH_RELEASE_VERSION))"; \
	grep -qF "$$version" $(BORDERS_DIR)/tools/README.rst \
	    || { echo "release-borders: the release lists another synthesis version than $$version"; exit 1; }
	@cd $(BORDERS_DIR) && env -i HOME="$$HOME" PATH="$$PATH" TMPDIR=/tmp PDK_ROOT="$$PDK_ROOT" FLOW_HOME="$$FLOW_HOME" \
	    PYTHON_EXE="$$PYTHON_EXE" $(MAKE) --no-print-directory synth SYNTH_THREADS=$(SYNTH_THREADS)
	@[ -s $@ ] || { echo "release-borders: the release's synthesis wrote no border times to $@"; exit 1; }
	@touch $@

release-borders: $(RELEASE_BORDERS)

# the present RTL with the release's border times
synth-reference: $(RELEASE_BORDERS)
	@$(MAKE) --no-print-directory synth SYNTH_BORDERS=$(RELEASE_BORDERS)

# the border file in use; rewritten only when it changes, so that synthesis runs again
SYNTH_BORDERS_USED = $(RESULTS)/synth_borders.txt

$(SYNTH_BORDERS_USED): FORCE
	@mkdir -p $(RESULTS)
	@borders="$(SYNTH_BORDERS)"; used="none"; \
	if [ -n "$$borders" ]; then \
	    [ -s "$$borders" ] || { echo "synth: border file $$borders is missing or empty"; exit 1; }; \
	    used="$$(realpath "$$borders") $$(sha256sum < "$$borders" | cut -c1-64)"; \
	fi; \
	[ "$$(cat $@ 2>/dev/null)" = "$$used" ] || echo "$$used" > $@

FORCE:

# two flat netlists unit by unit: exit 1 if a unit outside UNITS_CHANGED differs
# beyond its net names, 2 if a netlist can't be read
UNITS_BEFORE ?=
UNITS_AFTER ?= $(SYNTH_NETLIST)
UNITS_CHANGED ?=

.PHONY: compare-units compare-names compare-units-bad borders-trial

compare-units:
	@$(PYTHON) scripts/compare_units.py --lib $(SLOW_LIB) $(addprefix --changed ,$(UNITS_CHANGED)) \
	    $(UNITS_BEFORE) $(UNITS_AFTER)

# registers, macros and clock gates must keep their names, such as between a flat and a kept-borders netlist
compare-names:
	@$(PYTHON) scripts/compare_units.py --lib $(SLOW_LIB) --names $(UNITS_BEFORE) $(UNITS_AFTER)

# both comparisons must fail on a copy with a gate changed in u_b and a register renamed in u_c
compare-units-bad:
	@$(MAKE) --no-print-directory compare-units UNITS_BEFORE=tests/cases/units_base.v UNITS_AFTER=tests/cases/units_edit.v \
	    > $(RESULTS)/compare_units_bad.log 2>&1; status=$$?; cat $(RESULTS)/compare_units_bad.log; \
	    [ $$status -ne 0 ] && grep -q "^compare_units: 2 units changed that were to stay: u_b u_c$$" $(RESULTS)/compare_units_bad.log \
	        || { echo "compare-units-bad: the comparison missed the changed units"; exit 1; }
	@$(MAKE) --no-print-directory compare-names UNITS_BEFORE=tests/cases/units_base.v UNITS_AFTER=tests/cases/units_edit.v \
	    > $(RESULTS)/compare_names_bad.log 2>&1; status=$$?; cat $(RESULTS)/compare_names_bad.log; \
	    [ $$status -ne 0 ] && grep -q "^    only after: u_c.r$$" $(RESULTS)/compare_names_bad.log \
	        || { echo "compare-units-bad: the comparison missed the renamed register"; exit 1; }
	@echo "compare-units-bad: both comparisons failed, as they must"

# a one-line change to a unit, synthesized with the border times of the present
# RTL (run b) and without them (run c); each is compared with the present RTL's netlist (run a)
TRIAL_DIR ?= build/trial
TRIAL_SOURCE ?= rtl/pcc_regs.sv
TRIAL_EDIT ?= tests/cases/regs_revision.sed
TRIAL_UNIT ?= u_regs
TRIAL_RTL = $(patsubst $(TRIAL_SOURCE),$(TRIAL_DIR)/rtl/$(notdir $(TRIAL_SOURCE)),$(RTL_FILES))

borders-trial:
	@rm -rf $(TRIAL_DIR) && mkdir -p $(TRIAL_DIR)/rtl
	@sed -f $(TRIAL_EDIT) $(TRIAL_SOURCE) > $(TRIAL_DIR)/rtl/$(notdir $(TRIAL_SOURCE))
	@! cmp -s $(TRIAL_SOURCE) $(TRIAL_DIR)/rtl/$(notdir $(TRIAL_SOURCE)) \
	    || { echo "borders-trial: $(TRIAL_EDIT) changed nothing in $(TRIAL_SOURCE)"; exit 1; }
	@$(MAKE) --no-print-directory synth RESULTS=$(TRIAL_DIR)/a REPORTS=$(TRIAL_DIR)/a/reports SYNTH_BORDERS=
	@$(MAKE) --no-print-directory synth RESULTS=$(TRIAL_DIR)/b REPORTS=$(TRIAL_DIR)/b/reports RTL_FILES="$(TRIAL_RTL)" \
	    SYNTH_BORDERS=$(TRIAL_DIR)/a/reports/borders.txt
	@$(MAKE) --no-print-directory synth RESULTS=$(TRIAL_DIR)/c REPORTS=$(TRIAL_DIR)/c/reports RTL_FILES="$(TRIAL_RTL)" \
	    SYNTH_BORDERS=
	@for run in b c; do \
	    echo "borders-trial: run $$run against run a"; \
	    $(PYTHON) scripts/compare_units.py --lib $(SLOW_LIB) --changed $(TRIAL_UNIT) \
	        $(TRIAL_DIR)/a/synth.v $(TRIAL_DIR)/$$run/synth.v > $(TRIAL_DIR)/compare_$$run.txt 2>&1; \
	    status=$$?; tail -n 2 $(TRIAL_DIR)/compare_$$run.txt; \
	    [ $$status -le 1 ] || { echo "borders-trial: the comparison of run $$run did not finish"; exit 1; }; \
	done
