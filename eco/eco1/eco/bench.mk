# ============================================================================
# bench.mk : testbench runs of ECO 1 on the patched copy
# ============================================================================

ifndef ECO1_SRC
include eco/eco.mk
endif

ECO1_BENCH := $(abspath $(ECO1_DIR))/bench

.PHONY: eco-bench eco-bench-bad

# The case files that the model patch changes must be those that the patched
# model writes, because the testbench takes its expected values from them.
# Then every release run follows, two of them with an error register case as
# their second case.
eco-bench: eco-src
	rm -rf $(ECO1_BENCH)/cases $(ECO1_BENCH)/top
	mkdir -p $(ECO1_BENCH)/cases
	cd $(ECO1_SRC) && python3 model/gen_cases.py --only 8psk_4sps error_stream error_resets \
	  --out $(ECO1_BENCH)/cases
	for file in $(ECO1_BENCH)/cases/*; do \
	  cmp $$file $(ECO1_SRC)/tests/cases/$$(basename $$file) || exit 1; \
	done
	cd $(ECO1_SRC) && BUILD_DIR=$(ECO1_BENCH)/top tests/run_top.sh

# The runs that check revision 1 must fail on the release RTL, and the error
# stream run on a patched copy whose newest result is one edge late
eco-bench-bad: eco-src
	tests/eco1/release_rtl.sh $(ECO1_SRC) $(ECO1_BENCH)/release_rtl
