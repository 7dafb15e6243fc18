SPARES_DB ?= 3_5_spares.odb
CLOCK_REFERENCES = $(REPORTS)/release_1_0

.PHONY: spares cts global-route route final views check-spares check-spares-bad clock-report clock-report-bad route-image layout-picture

spares: $(RESULTS)/3_5_spares.odb check-spares

$(RESULTS)/3_5_spares.odb: $(RESULTS)/3_4_detail_place.odb flow/spares.tcl flow/regions.tcl flow/spare_places.tcl
	$(call layout_stage,$<,$@,spares)

# the spine, the trees below its taps and the macro branches, then repair with the tree built
cts: $(RESULTS)/4_2_cts_repair.odb clock-report

# the tree is held to release 1.0's insertion at the slow corner, as the clock
# report measures it on that release's database after the same stage
export CTS_REFERENCE = $(CLOCK_REFERENCES)/clocks_4_2_cts_repair_slow.txt

$(RESULTS)/4_1_cts.odb: $(RESULTS)/3_5_spares.odb flow/cts.tcl flow/clock_arrivals.tcl $(CTS_REFERENCE)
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

# the check must fail on each spare edit kept as a bad case, on the item it breaks
SPARES_BAD_CASES := spares_bad:reach spares_no_flops:flops

check-spares-bad: $(RESULTS)/3_5_spares.odb
	@for case in $(SPARES_BAD_CASES); do \
	    name=$${case%:*}; item=$${case#*:}; log=$(LOGS)/check_$$name.log; \
	    DESIGN_DB=$(RESULTS)/3_5_spares.odb DESIGN_EDIT=tests/cases/$$name.tcl \
	        $(PNR) scripts/check_spares.tcl > $$log 2>&1; \
	    status=$$?; grep "^check" $$log; \
	    if [ $$status -eq 0 ]; then echo "check-spares-bad: the check passed $$name"; exit 1; fi; \
	    grep -q "^check spares: [0-9]* failures" $$log \
	        || { echo "check-spares-bad: the check stopped before its verdict on $$name"; exit 1; }; \
	    grep -q "^check $$item: FAIL" $$log \
	        || { echo "check-spares-bad: $$name did not fail on $$item"; exit 1; }; \
	done; \
	echo "check-spares-bad: the check failed on every bad case, as it must"

# insertion from an ideal edge, the tree's power and the macros' lead, a
# corner a session; the means are held to those of release 1.0, reported by
# the same script on that release's own database after the same stage
CLOCK_STAGE ?= 4_2_cts_repair
CLOCK_REFERENCE = $(CLOCK_REFERENCES)/clocks_$(CLOCK_STAGE)
CLOCK_RUN = CLOCK_NAMES="$(CTS_CLOCK) $(CTS_BUS_CLOCK)" CLOCK_REFERENCE_NAME="release 1.0" $(PNR) flow/clock_report.tcl

define clock_reference
$(CLOCK_REFERENCES)/clocks_$(1)_%.txt: $(BASE_RESULTS)/$(1).odb flow/clock_report.tcl flow/clock_arrivals.tcl
	@mkdir -p $$(@D) $(LOGS)
	@CORNER=$$* STAGE_IN=$$< CLOCK_REPORT=$$@.part CLOCK_REFERENCE= $$(CLOCK_RUN) \
	    > $(LOGS)/clock_report_release_1_0_$(1)_$$*.log 2>&1 || { tail -n 30 $(LOGS)/clock_report_release_1_0_$(1)_$$*.log; exit 1; }
	@mv $$@.part $$@
endef
$(foreach stage,4_2_cts_repair 6_1_fill,$(eval $(call clock_reference,$(stage))))

clock-report: $(RESULTS)/$(CLOCK_STAGE).odb flow/clock_report.tcl flow/clock_arrivals.tcl $(foreach corner,$(CORNERS),$(CLOCK_REFERENCE)_$(corner).txt)
	@status=0; for corner in $(CORNERS); do \
	    report=$(REPORTS)/clocks_$(CLOCK_STAGE)_$$corner.txt; rm -f $$report; \
	    CORNER=$$corner STAGE_IN=$< CLOCK_REPORT=$$report CLOCK_REFERENCE=$(CLOCK_REFERENCE)_$$corner.txt $(CLOCK_RUN) \
	        > $(LOGS)/clock_report_$$corner.log 2>&1 || status=1; \
	    grep -h "^clock \|^check" $(CLOCK_REFERENCE)_$$corner.txt $$report \
	        || { tail -n 30 $(LOGS)/clock_report_$$corner.log; status=1; }; \
	done; exit $$status

# the report must fail on a clock made late by buffers behind its port
clock-report-bad: $(RESULTS)/$(CLOCK_STAGE).odb $(CLOCK_REFERENCE)_slow.txt tests/cases/clock_late.tcl
	@CORNER=slow STAGE_IN=$< CLOCK_REPORT=$(LOGS)/clock_report_bad.txt CLOCK_REFERENCE=$(CLOCK_REFERENCE)_slow.txt \
	    CLOCK_EDIT=tests/cases/clock_late.tcl $(CLOCK_RUN) > $(LOGS)/clock_report_bad.log 2>&1; \
	    status=$$?; grep "^check" $(LOGS)/clock_report_bad.log; \
	    if [ $$status -eq 0 ]; then echo "clock-report-bad: the report passed a late clock"; exit 1; fi; \
	    grep -q "^check clock: FAIL mean $(CTS_CLOCK) slow" $(LOGS)/clock_report_bad.log \
	        || { echo "clock-report-bad: the report did not fail on the mean of $(CTS_CLOCK)"; exit 1; }; \
	    echo "clock-report-bad: the report failed, as it must"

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
