# release 1.1: a metal-only change on the routed and filled database of
# release 1.0, which is rebuilt from the release commit's own files
RELEASE_1_0 := ab19b3d
BASE_DIR ?= $(RESULTS)/release_1_0
BASE_RESULTS ?= $(BASE_DIR)/build/pcc
ECO_BASE = $(BASE_RESULTS)/6_1_fill.odb

.PHONY: base eco eco-bad eco-timing mask-list mask-list-bad FORCE

# the release commit's tree, taken from history; the stamp is written only
# when the folder holds another commit, so a base of another commit is
# replaced and rebuilt whatever its dates
$(BASE_DIR)/commit.txt: FORCE
	@want=$$(git rev-parse $(RELEASE_1_0)); \
	if [ "$$(cat $@ 2>/dev/null)" != "$$want" ]; then \
	    rm -rf $(BASE_DIR) && mkdir -p $(BASE_DIR) && \
	    git archive $(RELEASE_1_0) | tar -x -C $(BASE_DIR) && echo "$$want" > $@; \
	fi

# built by the release commit's own make, in an environment of its own
$(ECO_BASE) $(BASE_RESULTS)/final.gds: $(BASE_DIR)/commit.txt
	@cd $(BASE_DIR) && env -i HOME="$$HOME" PATH="$$PATH" TMPDIR=/tmp PDK_ROOT="$$PDK_ROOT" FLOW_HOME="$$FLOW_HOME" \
	    PYTHON_EXE="$$PYTHON_EXE" $(MAKE) --no-print-directory final

base: $(ECO_BASE)

FORCE:

eco: $(RESULTS)/7_1_eco.odb

$(RESULTS)/7_1_eco.odb: $(ECO_BASE) eco/counters.tcl flow/open_corners.tcl flow/save_stage.tcl flow/settings.mk
	@mkdir -p $(LOGS) $(REPORTS)
	@start=$$(date +%s); \
	STAGE_IN=$(ECO_BASE) STAGE_OUT=$@ $(PNR) eco/counters.tcl > $(LOGS)/eco.log 2>&1 \
	    || { tail -n 30 $(LOGS)/eco.log; echo "eco failed, see $(LOGS)/eco.log"; exit 1; }; \
	grep "^eco:" $(LOGS)/eco.log; \
	echo "eco $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/runtime.txt

# setup and hold at each corner, release 1.0 against 1.1, a corner a session
eco-timing: $(ECO_BASE) $(RESULTS)/7_1_eco.odb eco/timing.tcl
	@for corner in slow fast; do \
	    for database in $(ECO_BASE) $(RESULTS)/7_1_eco.odb; do \
	        CORNER=$$corner STAGE_IN=$$database $(PNR) eco/timing.tcl > $(LOGS)/eco_timing_$$corner.log 2>&1 \
	            || { tail -n 30 $(LOGS)/eco_timing_$$corner.log; exit 1; }; \
	        grep "^eco timing" $(LOGS)/eco_timing_$$corner.log; \
	    done; \
	done

# the masks that the change needs: the top cell's shapes of both releases,
# layer by layer; no layer below Metal1 may differ
mask-list: $(BASE_RESULTS)/final.gds $(RESULTS)/final.gds scripts/compare_gds.py
	@$(PYTHON_EXE) scripts/compare_gds.py --before $(BASE_RESULTS)/final.gds --after $(RESULTS)/final.gds \
	    > $(REPORTS)/mask_list.txt 2>&1; status=$$?; cat $(REPORTS)/mask_list.txt; exit $$status

# the comparison must fail on a copy with a moved Activ fill shape and a new GatPoly box
mask-list-bad: $(BASE_RESULTS)/final.gds $(RESULTS)/final.gds scripts/compare_gds.py tests/cases/gds_base_change.py
	@$(PYTHON_EXE) tests/cases/gds_base_change.py $(RESULTS)/final.gds $(RESULTS)/base_changed.gds
	@$(PYTHON_EXE) scripts/compare_gds.py --before $(BASE_RESULTS)/final.gds --after $(RESULTS)/base_changed.gds \
	    > $(LOGS)/mask_list_bad.log 2>&1; status=$$?; cat $(LOGS)/mask_list_bad.log; \
	    if [ $$status -eq 0 ]; then echo "mask-list-bad: the comparison passed a changed base layer"; exit 1; fi; \
	    grep -q "^compare_gds: Activ.filler .* BASE .* 1 removed .* 1 added" $(LOGS)/mask_list_bad.log \
	        && grep -q "^compare_gds: GatPoly.drawing .* BASE .* 0 removed .* 1 added" $(LOGS)/mask_list_bad.log \
	        || { echo "mask-list-bad: the comparison missed the Activ or GatPoly change"; exit 1; }; \
	    echo "mask-list-bad: the comparison failed, as it must"

# the stage must stop, before any edit, on a layout that is not release 1.0's:
# the flow's own placement of the present sources
eco-bad: $(RESULTS)/3_4_detail_place.odb eco/counters.tcl
	@mkdir -p $(LOGS)
	@if STAGE_IN=$< STAGE_OUT=$(RESULTS)/eco_bad.odb $(PNR) eco/counters.tcl > $(LOGS)/eco_bad.log 2>&1; then \
	    echo "eco-bad: the stage patched a layout that is not release 1.0's"; exit 1; fi; \
	    grep -m 1 "eco: .* in the base" $(LOGS)/eco_bad.log \
	        || { echo "eco-bad: the stage stopped, but not at its check of the base"; exit 1; }; \
	    ! grep -q "spare gates used" $(LOGS)/eco_bad.log \
	        || { echo "eco-bad: the stage edited before it stopped"; exit 1; }; \
	    echo "eco-bad: the stage refused the layout, as it must"
