# ============================================================================
# ci.mk : continuous integration steps and their summary
# ============================================================================

CI_DIR := $(BUILD_DIR)/ci
CI_DEF := $(CI_DIR)/$(DESIGN)_placed.def
comma  := ,

# Steps, in the order in which they run
CI_STEPS := tables unit-loops unit-datapath unit-periphery resets core top-signal \
            signoff-function grade-cases grade-compare grade-compare-bad signoff-function-80 \
            flow flow-checks flow-checks-bad flow-checks-revision-bad equivalence \
            signoff-early signoff-early-80 floorplan floorplan-bad revision revision-bad

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
# Every step runs, whatever the ones before it gave, and its log is kept in
# $(CI_DIR). A step that needs the layout fails by itself where the flow did.
ci:
	@mkdir -p $(CI_DIR); \
	passed=0; failed=0; : > $(CI_DIR)/summary.txt; \
	for step in $(CI_STEPS); do \
	  echo "==== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/$$step.log 2>&1; then \
	    result=PASS; passed=$$((passed + 1)); lines=15; \
	  else \
	    result=FAIL; failed=$$((failed + 1)); lines=60; \
	  fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  tail -n $$lines $(CI_DIR)/$$step.log; \
	  echo "==== $$step: $$result in $$seconds s"; \
	  printf '%-26s %-4s %6d s\n' $$step $$result $$seconds >> $(CI_DIR)/summary.txt; \
	done; \
	echo; \
	echo "Step                       Result   Time"; \
	cat $(CI_DIR)/summary.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# A step whose tool is missing fails
ci_require = for tool in $(1); do \
               command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
             done

# A step that reads a file which an earlier step did not make fails
ci_need = for file in $(1); do \
            test -f $$file || { echo "missing file: $$file"; exit 1; }; \
          done

# ----------------------------------------------------------------------------
# Sources and testbenches
# ----------------------------------------------------------------------------
ci-tables:
	@$(call ci_require,python3)
	python3 scripts/gen_tables.py --check

ci-unit-loops:
	@$(call ci_require,verilator python3 timeout)
	UNIT_BUILD=$(abspath $(CI_DIR))/unit/loops tests/unit/run.sh

ci-unit-datapath:
	@$(call ci_require,verilator timeout)
	DATAPATH_BUILD=$(abspath $(CI_DIR))/unit/datapath tests/unit/run_datapath.sh

ci-unit-periphery:
	@$(call ci_require,verilator)
	BUILD_DIR=$(abspath $(CI_DIR))/unit/periphery tests/unit/run_periphery.sh

# The reset tree check runs on the design and on release 3.0, which must
# fail it, and the count crossing proof on the mended and two faulty forms
ci-resets:
	@$(call ci_require,yosys sby python3 timeout)
	tests/resets/run.sh $(abspath $(CI_DIR))/resets

ci-core:
	@$(call ci_require,verilator timeout bc xargs)
	BUILD_DIR=$(abspath $(CI_DIR))/core tests/core/run.sh

# The runs that hold results to the signal's pointing error through fades,
# weak starts and dropped samples take most of a minute in RTL, so they stay
# out of the sign-off bench, which repeats every run on two netlists from
# four starts; this step runs them at grade 75
ci-top-signal:
	@$(call ci_require,verilator bc xargs timeout)
	BUILD_DIR=$(abspath $(CI_DIR))/top_signal JOBS=2 tests/run_top.sh apsk16_fade,apsk16_weak,apsk32_fade slip_skew1000,slip_skew0

# The sign-off command passes a run whose every failure stands in its pending
# list, and gives its verdict on the last line.
# Each step has its own report folder, since a run empties its folder first
# and the full sign-off run's folder holds the parasitics that the views and
# the project's scripts read. $(3) names the configuration.
signoff_verdict = status=0; signoff run signoff/$(3).toml --out $(CI_DIR)/$(2) $(1) || status=$$?; \
                  test $$status -eq 0 || { echo "sign-off exit $$status"; exit 1; }

ci-signoff-function:
	@$(call ci_require,signoff)
	@$(call signoff_verdict,--only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,signoff_function,$(SIGNOFF_CONFIG_75))

# The grade's bench runs the same runs on cases that differ from the locked
# ones in their time fields, and in eight cases in results after one lane
# (the comparison steps). The full sign-off run of the grade runs coverage
# and mutants; CI leaves them to the specification's grade for its time.
ci-signoff-function-80:
	@$(call ci_require,signoff)
	@$(call signoff_verdict,--only lock$(comma)design$(comma)bench,signoff_function_80,$(SIGNOFF_CONFIG_80))

# ----------------------------------------------------------------------------
# Cases of the 80 MHz grade
# ----------------------------------------------------------------------------
ci-grade-cases:
	@$(call ci_require,python3)
	$(MAKE) --no-print-directory grade-cases

ci-grade-compare:
	@$(call ci_require,python3)
	$(MAKE) --no-print-directory grade-compare

ci-grade-compare-bad:
	@$(call ci_require,python3)
	$(MAKE) --no-print-directory grade-compare-bad

# ----------------------------------------------------------------------------
# Layout to placement
# ----------------------------------------------------------------------------
# Synthesis and placement close at the layout's grade (FLOW_GRADE), whatever
# GRADE is
ci-flow:
	@$(call ci_require,$(firstword $(SYNTHESIS)) $(firstword $(LAYOUT)) python3)
	$(MAKE) --no-print-directory clean
	rm -f $(CI_DEF)
	$(MAKE) --no-print-directory synth floorplan global_place place

# The flow's SDC, read as the flow reads it (at the layout's grade), with
# scan_clk beside the functional clocks
ci-flow-checks:
	@$(call ci_require,$(firstword $(LAYOUT)))
	@$(call ci_need,$(RESULTS)/3_3_place_gp.odb $(SYNTH_LIBS))
	DATABASE=$(RESULTS)/3_3_place_gp.odb LIB_FILES="$(SYNTH_LIBS)" SDC_FILE=$(FLOW_SDC) SDC_GRADE=$(FLOW_GRADE) \
	SDC_SCAN_FREE=1 $(LAYOUT) -exit -no_init flow/scripts/ci_checks.tcl

ci-equivalence:
	@$(call ci_require,$(EQUIVALENCE_TOOLS))
	@$(call ci_need,$(RESULTS)/3_place.odb $(NETLIST))
	$(MAKE) --no-print-directory equivalence

# DEF of the placed database
$(CI_DEF):
	@$(call ci_need,$(RESULTS)/3_place.odb)
	mkdir -p $(CI_DIR)
	$(call write_def,$(RESULTS)/3_place.odb,$@)

ci-signoff-early:
	@$(call ci_require,signoff $(firstword $(LAYOUT)))
	@$(MAKE) --no-print-directory $(CI_DEF)
	@$(call signoff_verdict,--early $(CI_DEF),signoff_early,$(SIGNOFF_CONFIG_75))

ci-signoff-early-80:
	@$(call ci_require,signoff $(firstword $(LAYOUT)))
	@$(MAKE) --no-print-directory $(CI_DEF)
	@$(call signoff_verdict,--early $(CI_DEF),signoff_early_80,$(SIGNOFF_CONFIG_80))

ci-floorplan:
	@$(call ci_require,openroad $(firstword $(LAYOUT)))
	@$(MAKE) --no-print-directory $(CI_DEF)
	DEF=$(CI_DEF) LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
	openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# Revision tie cells on the INFO read path
ci-revision:
	@$(call ci_require,openroad $(firstword $(LAYOUT)))
	@$(MAKE) --no-print-directory $(CI_DEF)
	DEF=$(CI_DEF) LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
	openroad -exit -no_init -no_splash scripts/revision_check.tcl

# ----------------------------------------------------------------------------
# Bad input for the layout checks
# ----------------------------------------------------------------------------
# A database and SDC with planted faults, each of which must fail its rule
ci-flow-checks-bad:
	@$(call ci_need,$(RESULTS)/3_3_place_gp.odb $(SYNTH_LIBS))
	mkdir -p $(CI_DIR)/bad
	DATABASE=$(RESULTS)/3_3_place_gp.odb BAD_DATABASE=$(CI_DIR)/bad/placed.odb \
	SDC_FILE=$(FLOW_SDC) BAD_SDC_FILE=$(CI_DIR)/bad/constraints.sdc SDC_GRADE=$(FLOW_GRADE) \
	$(LAYOUT) -exit -no_init tests/ci/make_bad_inputs.tcl > $(CI_DIR)/bad/make_bad_inputs.log 2>&1 \
	|| { tail -20 $(CI_DIR)/bad/make_bad_inputs.log; exit 1; }
	grep '^make_bad_inputs:' $(CI_DIR)/bad/make_bad_inputs.log
	@status=0; \
	DATABASE=$(CI_DIR)/bad/placed.odb LIB_FILES="$(SYNTH_LIBS)" SDC_FILE=$(CI_DIR)/bad/constraints.sdc \
	SDC_GRADE=$(FLOW_GRADE) SDC_SCAN_FREE=1 $(LAYOUT) -exit -no_init flow/scripts/ci_checks.tcl > $(CI_DIR)/bad/checks.log 2>&1 \
	|| status=$$?; \
	grep -E '^(ci_checks| {4})' $(CI_DIR)/bad/checks.log; \
	for rule in sdc constrained unconstrained_paths macros supplies; do \
	  grep -q "FAIL $$rule:" $(CI_DIR)/bad/checks.log || { echo "rule $$rule did not fail"; exit 1; }; \
	done; \
	pins=$$(sed -n 's/^make_bad_inputs: unclocked \([^ ]*\) on .*/\1/p' $(CI_DIR)/bad/make_bad_inputs.log); \
	test $$(echo "$$pins" | grep -c .) -eq 2 || { echo "two unclocked registers were not planted"; exit 1; }; \
	for pin in $$pins; do \
	  grep -qxF "    $$pin" $(CI_DIR)/bad/checks.log || { echo "unclocked $$pin was not listed as a fault"; exit 1; }; \
	done; \
	test $$status -ne 0 || { echo "the checks passed the bad input"; exit 1; }; \
	echo "the checks failed the bad input on every planted fault (exit $$status)"

# Gate inputs held by tie cells outside the revision pattern, which the
# exemption of revision-blocked ends must refuse. A copy with bits 16 and 17
# on the other output of their tie cells must still pass, because the
# exemption takes whatever level each revision cell gives.
revision_copy = CHANGE=$(1) DATABASE=$(RESULTS)/3_3_place_gp.odb COPY=$(CI_DIR)/bad/revision_$(1).odb \
                $(LAYOUT) -exit -no_init tests/ci/revision_ties.tcl > $(CI_DIR)/bad/revision_$(1)_plant.log 2>&1 \
                || { tail -20 $(CI_DIR)/bad/revision_$(1)_plant.log; exit 1; }; \
                grep '^revision_ties:' $(CI_DIR)/bad/revision_$(1)_plant.log; \
                status=0; \
                DATABASE=$(CI_DIR)/bad/revision_$(1).odb LIB_FILES="$(SYNTH_LIBS)" SDC_FILE=$(FLOW_SDC) \
                SDC_GRADE=$(FLOW_GRADE) SDC_SCAN_FREE=1 \
                $(LAYOUT) -exit -no_init flow/scripts/ci_checks.tcl > $(CI_DIR)/bad/revision_$(1).log 2>&1 \
                || status=$$?; \
                grep -E '^ci_checks: (FAIL|note unconstrained_paths|all rules)|^ {4}' $(CI_DIR)/bad/revision_$(1).log

ci-flow-checks-revision-bad:
	@$(call ci_require,$(firstword $(LAYOUT)))
	@$(call ci_need,$(RESULTS)/3_3_place_gp.odb $(SYNTH_LIBS))
	@mkdir -p $(CI_DIR)/bad
	@$(call revision_copy,foreign); \
	test $$status -ne 0 || { echo "foreign: the checks passed the bad input"; exit 1; }; \
	grep -q 'FAIL unconstrained_paths:' $(CI_DIR)/bad/revision_foreign.log \
	|| { echo "foreign: the checks failed, but not on unconstrained_paths"; exit 1; }; \
	pins=$$(sed -n 's/^revision_ties: planted end //p' $(CI_DIR)/bad/revision_foreign_plant.log); \
	test $$(echo "$$pins" | grep -c .) -eq 2 || { echo "foreign: two ends were not planted"; exit 1; }; \
	for pin in $$pins; do \
	  grep -qxF "    $$pin" $(CI_DIR)/bad/revision_foreign.log || { echo "foreign: $$pin was not listed as a fault"; exit 1; }; \
	done; \
	echo "foreign: the checks failed the bad input on both planted ends (exit $$status)"
	@$(call revision_copy,restrapped); \
	test $$status -eq 0 || { echo "restrapped: the checks failed the other straps (exit $$status)"; exit 1; }; \
	echo "restrapped: the checks passed the other straps"

# A copy of the placed DEF with one fault, which the check must fail with
# the given message: $(1) the script that plants it, $(2) the fault, $(3) the
# check, $(4) the message
bad_def = mkdir -p $(CI_DIR)/bad; \
          FAULT=$(2) DEF=$(CI_DEF) BAD_DEF=$(CI_DIR)/bad/$(2).def LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
          openroad -exit -no_init -no_splash $(1) > $(CI_DIR)/bad/$(2)_plant.log 2>&1 \
          || { tail -20 $(CI_DIR)/bad/$(2)_plant.log; exit 1; }; \
          grep -v '^\[' $(CI_DIR)/bad/$(2)_plant.log | tail -3; \
          status=0; \
          DEF=$(CI_DIR)/bad/$(2).def LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
          openroad -exit -no_init -no_splash $(3) > $(CI_DIR)/bad/$(2).log 2>&1 || status=$$?; \
          grep 'FAIL' $(CI_DIR)/bad/$(2).log | head -5; \
          test $$status -ne 0 || { echo "$(2): the check passed the bad input"; exit 1; }; \
          grep -qF '$(4)' $(CI_DIR)/bad/$(2).log || { echo "$(2): the check failed, but not with '$(4)'"; exit 1; }; \
          echo "$(2): the check failed the bad input (exit $$status)"

# One spare group removed, and one spare input left open
ci-floorplan-bad:
	@$(call ci_require,openroad)
	@$(MAKE) --no-print-directory $(CI_DEF)
	@$(call bad_def,tests/ci/spare_faults.tcl,missing_group,scripts/check_floorplan.tcl,FAIL spares: group spare_g050 is missing)
	@$(call bad_def,tests/ci/spare_faults.tcl,floating_input,scripts/check_floorplan.tcl,FAIL spares: spare_g000_nand0/B is on no net)

# Revision tie cells folded into constants, and two bits crossed
ci-revision-bad:
	@$(call ci_require,openroad)
	@$(MAKE) --no-print-directory $(CI_DEF)
	@$(call bad_def,tests/ci/fold_revision.tcl,folded,scripts/revision_check.tcl,FAIL 0 tie cells match)
	@$(call bad_def,tests/ci/fold_revision.tcl,crossed,scripts/revision_check.tcl,g_bit[0].u_tie/LO does not reach)
