# ============================================================================
# signoff.mk : sign-off command and project scripts of ECO 2
# ============================================================================

ECO2_SIGNOFF_OUT := $(BUILD_DIR)/signoff/$(DESIGN)_eco2
ECO2_PROJECT_OUT := $(BUILD_DIR)/signoff/project_eco2
ECO2_SIM_DIR     := $(ECO2_DIR)/sim
ECO2_MUTANT_DIR  := $(ECO2_DIR)/mutants

.PHONY: signoff-eco2 signoff-layout-eco2 signoff-command-eco2 signoff-project-eco2

# ----------------------------------------------------------------------------
# Layout, command, then the scripts
# ----------------------------------------------------------------------------
# Where the ECO layout fails, neither the command nor the scripts run,
# because they would judge an older layout.
signoff-eco2:
	@status=0; \
	if $(MAKE) --no-print-directory signoff-layout-eco2; then \
	  $(MAKE) --no-print-directory signoff-command-eco2 || status=1; \
	  $(MAKE) --no-print-directory signoff-project-eco2 || status=1; \
	else \
	  echo "signoff-eco2: the ECO layout failed, so its sign-off command and scripts did not run"; \
	  status=1; \
	fi; \
	exit $$status

signoff-layout-eco2: eco-src eco2-synth eco2-layout eco2-gds pin-table-eco2

signoff-command-eco2:
	signoff run signoff/$(DESIGN)_eco2.toml --out $(ECO2_SIGNOFF_OUT)

# ----------------------------------------------------------------------------
# The project's own scripts on the ECO
# ----------------------------------------------------------------------------
# The release's scripts, each on the ECO layout, the parasitics of the ECO's
# sign-off run and the patched copy. The four-state run simulates a netlist
# written from the ECO database, whose chains end on registers without a
# reset, so scan_out is left to the scan shift run there. The revision check
# and the mutant proofs take the revision from the patched copy.
ECO2_PROJECT = SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) PROJECT_OUT=$(ECO2_PROJECT_OUT) \
               DEF=$(ECO2_RESULTS)/6_final.def FINAL_DB=$(ECO2_RESULTS)/6_final.odb \
               SCAN_CHAINS=$(ECO2_RESULTS)/scan_chains.tsv SIM_DIR=$(ECO2_SIM_DIR) \
               FOURSTATE_RTL="$(ECO2_RTL_FILES)" FOURSTATE_BENCH=$(ECO2_SRC)/$(FOURSTATE_BENCH) \
               FOURSTATE_NETLIST=$(ECO2_RESULTS)/6_final.v FOURSTATE_DEFINES=-DROUTED_NETLIST \
               REVISION_SCRIPT=$(ECO2_SRC)/scripts/revision_check.tcl SPARE_USED=$(ECO2_SPARE_LIST) \
               MUTANT_SOURCES=$(ECO2_SRC) MUTANT_DIR=$(abspath $(ECO2_MUTANT_DIR))

signoff-project-eco2: eco-src
	@$(MAKE) --no-print-directory signoff-project $(ECO2_PROJECT)

# The four-state run of the ECO on release 2.1's routed netlist, which reads
# revision 1, must fail
.PHONY: eco2-fourstate-bad

eco2-fourstate-bad: eco-src
	@if $(MAKE) --no-print-directory fourstate_netlist $(ECO2_PROJECT) SIM_DIR=$(ECO2_DIR)/sim_bad \
	     FOURSTATE_NETLIST=$(RESULTS)/6_final.v > $(ECO2_DIR)/fourstate_bad.log 2>&1; then \
	  echo "eco2-fourstate-bad: release 2.1's netlist passed"; exit 1; fi
	@grep -q '^fourstate: INFO reads 0x0001' $(ECO2_DIR)/fourstate_bad.log \
	|| { grep '^fourstate' $(ECO2_DIR)/fourstate_bad.log | head -5; echo "eco2-fourstate-bad: failed for another reason"; exit 1; }
	@echo "eco2-fourstate-bad: release 2.1's netlist failed on INFO, as it must"
