SPARES_DB ?= 3_5_spares.odb

.PHONY: spares cts global-route route final views check-spares check-spares-bad clock-report route-image layout-picture

spares: $(RESULTS)/3_5_spares.odb check-spares

$(RESULTS)/3_5_spares.odb: $(RESULTS)/3_4_detail_place.odb flow/spares.tcl flow/regions.tcl
	$(call layout_stage,$<,$@,spares)

# the spine, the trees below its taps and the macro branches, then repair with the tree built
cts: $(RESULTS)/4_2_cts_repair.odb clock-report

$(RESULTS)/4_1_cts.odb: $(RESULTS)/3_5_spares.odb flow/cts.tcl flow/clock_arrivals.tcl
	$(call layout_stage,$<,$@,cts)

$(RESULTS)/4_2_cts_repair.odb: $(RESULTS)/4_1_cts.odb flow/cts_repair.tcl flow/open_corners.tcl
	$(call layout_stage,$<,$@,cts_repair)

global-route: $(RESULTS)/5_1_global_route.odb

$(RESULTS)/5_1_global_route.odb: $(RESULTS)/4_2_cts_repair.odb flow/global_route.tcl flow/open_corners.tcl
	$(call layout_stage,$<,$@,global_route)

route: $(RESULTS)/5_3_detail_route.odb

$(RESULTS)/5_2_decap.odb: $(RESULTS)/5_1_global_route.odb flow/decap.tcl
	$(call layout_stage,$<,$@,decap)

$(RESULTS)/5_3_detail_route.odb: $(RESULTS)/5_2_decap.odb flow/detail_route.tcl flow/open_corners.tcl
	$(call layout_stage,$<,$@,detail_route)

$(RESULTS)/6_1_fill.odb: $(RESULTS)/5_3_detail_route.odb flow/fill.tcl
	$(call layout_stage,$<,$@,fill)

# the final DEF, the GDS with the cells and macros merged in, and density fill;
# the final database is the release's, set in the Makefile
final: $(RESULTS)/final.gds

$(RESULTS)/final.def: $(FINAL_DB)
	cp $(FINAL_DB:.odb=.def) $@

$(RESULTS)/final.gds: $(RESULTS)/final.def scripts/stream_gds.py scripts/density_fill.py
	@start=$$(date +%s); \
	$(PYTHON_EXE) scripts/stream_gds.py --def $< --out $(RESULTS)/merged.gds > $(LOGS)/stream_gds.log 2>&1 \
	    || { tail -n 20 $(LOGS)/stream_gds.log; exit 1; }; \
	$(PYTHON_EXE) scripts/density_fill.py --gds $(RESULTS)/merged.gds --out $@ > $(LOGS)/density_fill.log 2>&1 \
	    || { tail -n 20 $(LOGS)/density_fill.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/runtime.txt

# hand-off views: each corner and mode in a session of its own; the first
# extracts and writes the netlists, SPEF and abstract
VIEW_RUNS := slow:func slow:shift slow:bist typ:func fast:func fast:shift

views: $(RESULTS)/final.gds
	@rm -rf $(RESULTS)/views
	@mkdir -p $(LOGS) $(REPORTS)
	@for run in $(VIEW_RUNS); do \
	    corner=$${run%:*}; mode=$${run#*:}; \
	    CORNER=$$corner MODE=$$mode STAGE_IN=$(FINAL_DB) $(PNR) flow/views.tcl \
	        > $(LOGS)/views_$${corner}_$$mode.log 2>&1 || { tail -n 30 $(LOGS)/views_$${corner}_$$mode.log; exit 1; }; \
	done
	@ls -l $(RESULTS)/views

check-spares: $(RESULTS)/$(SPARES_DB)
	@DESIGN_DB=$(RESULTS)/$(SPARES_DB) DESIGN_EDIT= \
	    $(PNR) scripts/check_spares.tcl > $(LOGS)/check_spares.log 2>&1; \
	    status=$$?; grep "^check\|^spares" $(LOGS)/check_spares.log; exit $$status

# the check must fail on the spares kept as a bad case
check-spares-bad: $(RESULTS)/3_5_spares.odb
	@DESIGN_DB=$(RESULTS)/3_5_spares.odb DESIGN_EDIT=tests/cases/spares_bad.tcl \
	    $(PNR) scripts/check_spares.tcl > $(LOGS)/check_spares_bad.log 2>&1; \
	    status=$$?; grep "^check" $(LOGS)/check_spares_bad.log; \
	    if [ $$status -eq 0 ]; then echo "check-spares-bad: the check passed a bad placement"; exit 1; fi; \
	    grep -q "^check spares: [0-9]* failures" $(LOGS)/check_spares_bad.log \
	        || { echo "check-spares-bad: the check stopped before its verdict"; exit 1; }; \
	    echo "check-spares-bad: the check failed, as it must"

# skew, insertion and the macros' lead, a corner at a time
CLOCK_STAGE ?= 4_2_cts_repair
clock-report: $(RESULTS)/$(CLOCK_STAGE).odb flow/clock_report.tcl
	@for corner in $(CORNERS); do \
	    CORNER=$$corner STAGE_IN=$< $(PNR) flow/clock_report.tcl > $(LOGS)/clock_report_$$corner.log 2>&1 \
	        || { tail -n 30 $(LOGS)/clock_report_$$corner.log; exit 1; }; \
	done
	@cat $(foreach corner,$(CORNERS),$(REPORTS)/clocks_$(CLOCK_STAGE)_$(corner).txt) | grep "^clock"

# the routed layout, and the wire demand of the global route's placement, of
# the layout that the flow builds from the present sources
route-image: $(RESULTS)/5_3_detail_route.odb
	@RESULTS=$(RESULTS) IMAGE_DEF=$(RESULTS)/5_3_detail_route.def QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit scripts/layout_image.tcl > $(LOGS)/route_image.log 2>&1 \
	    || { tail -n 20 $(LOGS)/route_image.log; exit 1; }
	@IMAGE_DEF=$(RESULTS)/5_1_global_route.def QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit scripts/congestion_image.tcl > $(LOGS)/congestion_image.log 2>&1 \
	    || { tail -n 20 $(LOGS)/congestion_image.log; exit 1; }
	@echo "image: $(RESULTS)/5_3_detail_route.png $(RESULTS)/5_1_global_route_congestion.png"

# the README's picture: the final layout, 1000 pixels wide
layout-picture: $(RESULTS)/final.def
	@RESULTS=$(RESULTS) IMAGE_DEF=$(RESULTS)/final.def QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit scripts/layout_image.tcl > $(LOGS)/final_image.log 2>&1 \
	    || { tail -n 20 $(LOGS)/final_image.log; exit 1; }
	convert $(RESULTS)/final.png -resize 1000x -colors 256 PNG8:doc/layout.png
