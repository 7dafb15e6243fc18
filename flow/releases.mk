# earlier releases, each rebuilt by its own make from the release commit's
# files taken from history, in an environment of its own
RELEASE_1_1 := dc2cb36
RELEASE_1_1_DIR ?= $(RESULTS)/release_1_1

# a release's own make may take its base from history too
GIT_STORE := $(abspath $(shell git rev-parse --git-common-dir))
RELEASE_ENV = env -i HOME="$$HOME" PATH="$$PATH" TMPDIR=/tmp PDK_ROOT="$$PDK_ROOT" FLOW_HOME="$$FLOW_HOME" \
	PYTHON_EXE="$$PYTHON_EXE" GIT_DIR="$(GIT_STORE)" PNR_THREADS="$(PNR_THREADS)" SYNTH_THREADS="$(SYNTH_THREADS)"

.PHONY: base base-floorplan release-1.0 release-1.1 FORCE

# the tree of commit $(2) in folder $(1); the stamp is written only when the
# folder holds another commit, so a tree of another commit is replaced and
# rebuilt whatever its dates
define release_tree
	@want=$$(git rev-parse $(2)); \
	if [ "$$(cat $(1)/commit.txt 2>/dev/null)" != "$$want" ]; then \
	    rm -rf $(1) && mkdir -p $(1) && \
	    git archive $(2) | tar -x -C $(1) && echo "$$want" > $(1)/commit.txt; \
	fi
endef

$(BASE_DIR)/commit.txt: FORCE
	$(call release_tree,$(BASE_DIR),$(RELEASE_1_0))

$(RELEASE_1_1_DIR)/commit.txt: FORCE
	$(call release_tree,$(RELEASE_1_1_DIR),$(RELEASE_1_1))

FORCE:

# release 1.0: its routed database, for the clock insertion delay that the
# chip balances against, and its GDS
$(BASE_RESULTS)/6_1_fill.odb $(BASE_RESULTS)/final.gds: $(BASE_DIR)/commit.txt
	@cd $(BASE_DIR) && $(RELEASE_ENV) $(MAKE) --no-print-directory final

base: $(BASE_RESULTS)/6_1_fill.odb

# release 1.0's floorplan, which fixes the outline, core, pins and pin order
# that release 2.0 keeps
$(BASE_FLOORPLAN): $(BASE_DIR)/commit.txt
	@cd $(BASE_DIR) && $(RELEASE_ENV) $(MAKE) --no-print-directory build/pcc/2_1_floorplan.odb

base-floorplan: $(BASE_FLOORPLAN)

# any other stage of release 1.0, for the clock reports that hold the tree to it
$(BASE_RESULTS)/%.odb: $(BASE_DIR)/commit.txt
	@cd $(BASE_DIR) && $(RELEASE_ENV) $(MAKE) --no-print-directory build/pcc/$*.odb

release-1.0: $(BASE_RESULTS)/final.gds

# release 1.1: the metal-only change on release 1.0, which its make rebuilds
# inside its own folder
$(RELEASE_1_1_DIR)/build/pcc/final.gds: $(RELEASE_1_1_DIR)/commit.txt
	@cd $(RELEASE_1_1_DIR) && $(RELEASE_ENV) $(MAKE) --no-print-directory final

release-1.1: $(RELEASE_1_1_DIR)/build/pcc/final.gds

# release 1.0's hand-off views, by its own make, and every difference of this
# release's abstract and timing models from them
$(BASE_RESULTS)/views/$(TOP).lef: $(BASE_RESULTS)/6_1_fill.odb
	@cd $(BASE_DIR) && $(RELEASE_ENV) $(MAKE) --no-print-directory views

.PHONY: compare-views compare-views-bad

compare-views: $(RESULTS)/views/$(TOP).lef $(BASE_RESULTS)/views/$(TOP).lef scripts/compare_views.py
	@mkdir -p $(REPORTS)
	@$(PYTHON) scripts/compare_views.py $(BASE_RESULTS)/views $(RESULTS)/views > $(REPORTS)/views_compare.txt; \
	    status=$$?; grep "^compare_views" $(REPORTS)/views_compare.txt; exit $$status

# the comparison must stop on a timing model cut off in the middle
compare-views-bad: $(RESULTS)/views/$(TOP).lef $(BASE_RESULTS)/views/$(TOP).lef scripts/compare_views.py
	@rm -rf $(RESULTS)/views_cut && cp -r $(RESULTS)/views $(RESULTS)/views_cut
	@head -n 2000 $(RESULTS)/views/$(TOP)_func_slow_1p08V_125C.lib > $(RESULTS)/views_cut/$(TOP)_func_slow_1p08V_125C.lib
	@$(PYTHON) scripts/compare_views.py $(BASE_RESULTS)/views $(RESULTS)/views_cut > $(LOGS)/compare_views_bad.log; \
	    status=$$?; grep "^compare_views" $(LOGS)/compare_views_bad.log; \
	    [ $$status -eq 2 ] && grep -q "^compare_views: can't read" $(LOGS)/compare_views_bad.log \
	        || { echo "compare-views-bad: the comparison read a cut timing model"; exit 1; }; \
	    echo "compare-views-bad: the comparison failed, as it must"
