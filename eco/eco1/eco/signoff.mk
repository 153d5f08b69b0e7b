# ============================================================================
# signoff.mk : sign-off command and project scripts of ECO 1
# ============================================================================

ECO1_SIGNOFF_OUT := $(BUILD_DIR)/signoff/$(DESIGN)_eco1
ECO1_PROJECT_OUT := $(BUILD_DIR)/signoff/project_eco1
ECO1_SIM_DIR     := $(ECO1_DIR)/sim
ECO1_MUTANT_DIR  := $(ECO1_DIR)/mutants

.PHONY: signoff-eco1 signoff-layout-eco1 signoff-command-eco1 signoff-project-eco1

# ----------------------------------------------------------------------------
# Layout, command, then the scripts
# ----------------------------------------------------------------------------
# The command reads the patched sources, the reference netlist, the ECO
# layout and its pin table. Where the layout fails, neither the command nor
# the scripts run, because they would judge an older layout.
signoff-eco1:
	@status=0; \
	if $(MAKE) --no-print-directory signoff-layout-eco1; then \
	  $(MAKE) --no-print-directory signoff-command-eco1 || status=1; \
	  $(MAKE) --no-print-directory signoff-project-eco1 || status=1; \
	else \
	  echo "signoff-eco1: the ECO layout failed, so its sign-off command and scripts did not run"; \
	  status=1; \
	fi; \
	exit $$status

signoff-layout-eco1: eco-src eco1-synth eco1-gds eco1-def pin-table-eco1

signoff-command-eco1:
	signoff run signoff/$(DESIGN)_eco1.toml --out $(ECO1_SIGNOFF_OUT)

# ----------------------------------------------------------------------------
# The project's own scripts on the ECO
# ----------------------------------------------------------------------------
# The release's scripts, each on the ECO layout, the ECO run's parasitics and
# the patched copy, with folders of their own. The four-state run takes the
# reference netlist, as the release's takes its synthesized one, because a
# routed netlist ends chains at registers without reset and scan_out then
# stays unknown after reset. Equivalence ties it to the routed ECO netlist.
ECO1_PROJECT = SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) PROJECT_OUT=$(ECO1_PROJECT_OUT) \
               DEF=$(ECO1_RESULTS)/6_final.def FINAL_DB=$(ECO1_RESULTS)/6_final.odb \
               SCAN_CHAINS=$(ECO1_RESULTS)/scan_chains.tsv SIM_DIR=$(ECO1_SIM_DIR) \
               FOURSTATE_RTL="$(ECO1_RTL_FILES)" FOURSTATE_BENCH=$(ECO1_SRC)/$(FOURSTATE_BENCH) \
               FOURSTATE_NETLIST=$(ECO1_NETLIST) \
               MUTANT_SOURCES=$(ECO1_SRC) MUTANT_DIR=$(ECO1_MUTANT_DIR)

signoff-project-eco1: eco-src
	@$(MAKE) --no-print-directory signoff-project $(ECO1_PROJECT)
