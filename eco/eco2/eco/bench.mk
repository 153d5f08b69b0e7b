# ============================================================================
# bench.mk : testbench runs of ECO 2 on the patched copy
# ============================================================================

ECO2_BENCH      := $(abspath $(ECO2_DIR))/bench
ECO2_ZERO_RUNS  := zero_idle zero_offered zero_waiting zero_taken

.PHONY: eco-bench eco-bench-cases eco-bench-bad

# ----------------------------------------------------------------------------
# Patched bench on the patched copy
# ----------------------------------------------------------------------------
# The bench takes its expected values from the case files, so every top-level
# case file of the copy must be what its patched generator writes. The core
# cases are not written again here: the symbol-rate offset cases take two
# minutes, and the model patch changes no core case.
eco-bench-cases: eco-src
	rm -rf $(ECO2_BENCH)/cases
	mkdir -p $(ECO2_BENCH)/cases
	cd $(ECO2_SRC) && python3 -c 'import sys; sys.path.insert(0, "model"); import gen_cases; \
	  print("\n".join(builder.__name__[4:] for builder in gen_cases.TOP_CASES))' > $(ECO2_BENCH)/case_names.txt
	cd $(ECO2_SRC) && xargs -P 4 -n 1 python3 model/gen_cases.py --out $(ECO2_BENCH)/cases --only \
	  < $(ECO2_BENCH)/case_names.txt > $(ECO2_BENCH)/cases.log 2>&1 || { cat $(ECO2_BENCH)/cases.log; exit 1; }
	@status=0; \
	for file in $(ECO2_BENCH)/cases/top_*; do \
	  cmp -s $$file $(ECO2_SRC)/tests/cases/$$(basename $$file) \
	    || { echo "eco-bench: tests/cases/$$(basename $$file) differs from what the generator writes"; status=1; }; \
	done; \
	for file in $(ECO2_SRC)/tests/cases/top_*; do \
	  test -f $(ECO2_BENCH)/cases/$$(basename $$file) \
	    || { echo "eco-bench: tests/cases/$$(basename $$file) has no case in the generator"; status=1; }; \
	done; \
	test $$status -eq 0 && echo "eco-bench: $$(ls $(ECO2_BENCH)/cases | wc -l) case files equal to the generator's"; \
	exit $$status

# Every run of the ECO's design description, by the name that run_top.sh
# takes, which must give the run's plusargs exactly (run_top.sh adds
# +scan_clock to the core reset run itself)
eco-bench: eco-bench-cases
	python3 -c 'import json, sys; \
	  runs = [" ".join(run.split()) for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]]; \
	  names = [",".join(word.split("=", 1)[1] for word in run.split() if word.startswith(("+test=", "+then="))) \
	           for run in runs]; \
	  given = ["+test=" + name.split(",")[0] + (" +then=" + name.split(",")[1] if "," in name \
	           else " +scan_clock" if name == "reset_core" else "") for name in names]; \
	  [sys.exit("eco-bench: run_top.sh cannot run " + run) for run, same in zip(runs, given) if run != same]; \
	  print(" ".join(names))' eco/design.json > $(ECO2_BENCH)/run_names.txt
	cd $(ECO2_SRC) && BUILD_DIR=$(ECO2_BENCH)/top JOBS=4 tests/run_top.sh $$(cat $(ECO2_BENCH)/run_names.txt)

# ----------------------------------------------------------------------------
# Zero-power runs on release 2.1's RTL
# ----------------------------------------------------------------------------
# The patched bench, model and cases with the unpatched rtl/. Each zero-power
# run must fail there on the check that the ECO changes: the result without
# sum power offered, taken into the slot, or counted as an overrun. A run
# that does not run, or that fails on another check, fails the target. Each
# run reads INFO, which differs on release 2.1, only at its end.
ECO2_RELEASE_RTL := $(ECO2_BENCH)/release_rtl

eco-bench-bad: eco-src
	rm -rf $(ECO2_RELEASE_RTL)
	mkdir -p $(ECO2_RELEASE_RTL)
	cp -a $(ECO2_SRC)/tb $(ECO2_SRC)/tests $(ECO2_SRC)/model $(ECO2_RELEASE_RTL)/
	cp -a rtl $(ECO2_RELEASE_RTL)/rtl
	cd $(ECO2_RELEASE_RTL) && BUILD_DIR=$(ECO2_RELEASE_RTL)/build JOBS=4 tests/run_top.sh $(ECO2_ZERO_RUNS) || true
	@status=0; \
	summary=$(ECO2_RELEASE_RTL)/build/logs/summary.txt; \
	for run in $(ECO2_ZERO_RUNS); do \
	  case $$run in \
	    zero_idle|zero_taken) wanted="$$run: result [0-9]+ taken in cycle [0-9]+: 0x7ffff7ffff " ;; \
	    zero_offered)         wanted="$$run: read [0-9]+ of 0x04 " ;; \
	    zero_waiting)         wanted="$$run: read [0-9]+ of 0x28 " ;; \
	  esac; \
	  line=$$(grep -E "^(PASS|FAIL) +$$run " $$summary 2>/dev/null); \
	  if [ -z "$$line" ]; then \
	    echo "eco-bench-bad: FAIL, $$run did not run on release 2.1's RTL"; status=1; \
	  elif ! echo "$$line" | grep -Eq "BENCH FAIL $$wanted"; then \
	    echo "eco-bench-bad: FAIL, $$run did not fail on release 2.1's RTL as it must: $$line"; status=1; \
	  else \
	    echo "eco-bench-bad: pass, $$run failed on release 2.1's RTL: $$(echo "$$line" | grep -Eo 'BENCH FAIL.*')"; \
	  fi; \
	done; \
	test $$status -eq 0 && echo "eco-bench-bad: PASS, every zero-power run failed on release 2.1's RTL"; \
	exit $$status
