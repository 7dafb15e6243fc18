.PHONY: check-density check-density-bad

# global density of every block layer in the final GDS, drawn and fill
check-density: $(RESULTS)/final.gds
	@mkdir -p $(LOGS)
	@$(PYTHON_EXE) scripts/check_density.py $< > $(LOGS)/check_density.log 2>&1; \
	    status=$$?; grep "^check\|^density" $(LOGS)/check_density.log; exit $$status

# the check must fail on the small layout that the bad case writes
check-density-bad:
	@mkdir -p $(LOGS)
	@$(PYTHON_EXE) tests/cases/density_bad.py $(LOGS)/density_bad.gds \
	    && $(PYTHON_EXE) scripts/check_density.py $(LOGS)/density_bad.gds > $(LOGS)/check_density_bad.log 2>&1; \
	    status=$$?; grep -s "^check\|^density" $(LOGS)/check_density_bad.log; \
	    if [ $$status -eq 0 ]; then echo "check-density-bad: the check passed a bad layout"; exit 1; fi; \
	    grep -qs "^check density: 3 of 8 layers outside their window" $(LOGS)/check_density_bad.log \
	        || { echo "check-density-bad: the check stopped before its verdict"; exit 1; }; \
	    echo "check-density-bad: the check failed, as it must"
