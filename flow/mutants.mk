.PHONY: prove-mutants prove-mutants-bad prove-mutant

# surviving mutants that the specification argues equivalent, proved so on a
# mutated copy of the RTL: the edit, the file it applies to, and the cycles
# that the proof may look back
YOSYS ?= yosys
MUTANT_PROOFS := mutant_exponent:pcc_solver:1 mutant_rotator:pcc_rotator:4
MUTANT_DIR = $(RESULTS)/mutants
MUTANT_RESULTS = $(MUTANT_DIR)/$(MUTANT)
MUTANT_RTL = $(addprefix $(MUTANT_RESULTS)/,$(RTL_FILES))
MUTANT_SEQUENCE ?= 1
MUTANT_FILE ?= pcc_solver

prove-mutants:
	@mkdir -p $(LOGS)
	@for proof in $(MUTANT_PROOFS); do \
	    IFS=: read -r name file sequence <<< "$$proof"; \
	    $(MAKE) --no-print-directory prove-mutant MUTANT=$$name MUTANT_FILE=$$file MUTANT_SEQUENCE=$$sequence || exit 1; \
	done

prove-mutant:
	@[ -n "$(MUTANT)" ] || { echo "prove-mutant: no MUTANT named"; exit 1; }
	@rm -rf $(MUTANT_RESULTS)
	@mkdir -p $(MUTANT_RESULTS)/rtl
	@cp $(RTL_FILES) $(MUTANT_RESULTS)/rtl/
	@sed -i -f tests/cases/$(MUTANT).sed $(MUTANT_RESULTS)/rtl/$(MUTANT_FILE).sv
	@changed=0; for file in $(RTL_FILES); do cmp -s $$file $(MUTANT_RESULTS)/$$file || changed=$$((changed + 1)); done; \
	    [ $$changed -eq 1 ] || { echo "prove-mutant: $(MUTANT) changed $$changed files, not one"; exit 1; }
	@start=$$(date +%s); \
	    GOLDEN_FILES="$(RTL_FILES)" MUTANT_FILES="$(MUTANT_RTL)" SEQUENCE=$(MUTANT_SEQUENCE) \
	    $(YOSYS) -q -l $(LOGS)/prove_$(MUTANT).log -c scripts/prove_mutant.tcl > /dev/null 2>&1; \
	    status=$$?; \
	    grep -h "Of those cells\|Unproven" $(LOGS)/prove_$(MUTANT).log | sed "s/^ */$(MUTANT): /"; \
	    echo "$(MUTANT): $$(( $$(date +%s) - start )) s, looking back $(MUTANT_SEQUENCE) cycles"; \
	    if [ $$status -eq 0 ] && grep -q "Equivalence successfully proven" $(LOGS)/prove_$(MUTANT).log; then \
	        echo "prove-mutant: $(MUTANT) is equivalent to the RTL"; \
	    else \
	        echo "prove-mutant: $(MUTANT) is not proved equivalent, see $(LOGS)/prove_$(MUTANT).log"; exit 1; \
	    fi

# a mutant that moves the exponent must be told apart from the RTL
prove-mutants-bad:
	@mkdir -p $(LOGS)
	@$(MAKE) --no-print-directory prove-mutant MUTANT=mutant_exponent_bad MUTANT_FILE=pcc_solver | tee $(LOGS)/prove_mutants_bad.log; \
	    grep -q "^mutant_exponent_bad: Unproven .*write_exp_re" $(LOGS)/prove_mutants_bad.log \
	        && grep -q "^prove-mutant: mutant_exponent_bad is not proved equivalent" $(LOGS)/prove_mutants_bad.log \
	        || { echo "prove-mutants-bad: the proof did not find the moved exponent"; exit 1; }; \
	    echo "prove-mutants-bad: the proof failed, as it must"
