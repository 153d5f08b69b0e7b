# ============================================================================
# grade.mk : top-level cases of the 80 MHz speed grade
# ============================================================================

BUILD_DIR      ?= build
GRADE_WORK     := $(BUILD_DIR)/grade
GRADE_CASES    ?= tests/cases_80
SPEC_CASES     ?= tests/cases
GRADE_ACCEPTED ?= tests/grade/accepted_differences.txt
GRADE_COMPARE  ?= python3 tests/grade/compare_cases.py --accepted $(GRADE_ACCEPTED)

.PHONY: grade-cases grade-compare grade-compare-bad

# ----------------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------------

# The committed grade cases equal those that the model writes now
grade-cases:
	rm -rf $(GRADE_WORK)/cases
	mkdir -p $(GRADE_WORK)
	python3 model/gen_cases.py --grade 80 --jobs 4 --out $(GRADE_WORK)/cases > $(GRADE_WORK)/cases.log 2>&1 \
	|| { tail -20 $(GRADE_WORK)/cases.log; exit 1; }
	@diff -rq -x README.rst $(GRADE_CASES) $(GRADE_WORK)/cases \
	|| { echo "grade-cases: FAIL, $(GRADE_CASES) differs from the cases that model/gen_cases.py --grade 80 writes"; exit 1; }
	@echo "grade-cases: PASS, $$(ls $(GRADE_WORK)/cases | wc -l) files equal to $(GRADE_CASES)"

# ----------------------------------------------------------------------------
# Comparison with the specification's grade
# ----------------------------------------------------------------------------

grade-compare:
	$(GRADE_COMPARE) $(GRADE_CASES) $(SPEC_CASES)

# A copy of the grade cases with one expected register value changed, on
# which the comparison must fail and name the record
grade-compare-bad:
	rm -rf $(GRADE_WORK)/bad
	mkdir -p $(GRADE_WORK)
	cp -r $(GRADE_CASES) $(GRADE_WORK)/bad
	@file=$(GRADE_WORK)/bad/top_workload.ctl.hex; \
	line=$$(awk '/^06/ { print NR; exit }' $$file); \
	test -n "$$line" || { echo "grade-compare-bad: FAIL, no register read in $$file"; exit 1; }; \
	digit=$$(sed -n "$${line}p" $$file | cut -c32); \
	if [ "$$digit" = 0 ]; then other=1; else other=0; fi; \
	sed -i "$${line}s/./$$other/32" $$file; \
	echo "grade-compare-bad: expected value of the read at line $$line of top_workload.ctl.hex changed"; \
	status=0; \
	$(GRADE_COMPARE) $(GRADE_WORK)/bad $(SPEC_CASES) > $(GRADE_WORK)/bad.log 2>&1 || status=$$?; \
	grep 'FAIL' $(GRADE_WORK)/bad.log | head -5; \
	test $$status -ne 0 || { echo "grade-compare-bad: FAIL, the comparison passed the bad input"; exit 1; }; \
	grep -qF "top_workload.ctl.hex line $$line: READ expected value" $(GRADE_WORK)/bad.log \
	|| { echo "grade-compare-bad: FAIL, the comparison failed, but did not name the changed value"; exit 1; }; \
	echo "grade-compare-bad: PASS, the comparison failed the bad input (exit $$status)"
