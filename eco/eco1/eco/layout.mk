# ============================================================================
# layout.mk : layout, views and equivalence of ECO 1
# ============================================================================

ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_NETLIST   := $(ECO1_SYNTH_DIR)/$(DESIGN).v
ECO1_RTL_FILES := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_START     := $(ECO1_DIR)/start
ECO1_VARIANT   := eco1
ECO1_WORK_HOME := $(ECO1_DIR)/flow
ECO1_RESULTS   := $(ECO1_WORK_HOME)/results/sky130hd/$(DESIGN)/$(ECO1_VARIANT)
ECO1_OBJECTS   := $(ECO1_WORK_HOME)/objects/sky130hd/$(DESIGN)/$(ECO1_VARIANT)
ECO1_SCRIPTS   := $(addprefix flow/scripts/eco1/,eco1.tcl netlist.tcl layout.tcl)

# The stock flow on a variant of its own, in the ECO's build folder
ECO1_FLOW = $(FLOW) WORK_HOME=$(abspath $(ECO1_WORK_HOME)) FLOW_VARIANT=$(ECO1_VARIANT)

.PHONY: eco1-synth eco1-layout eco1-gds eco1-def eco1-timing eco1-equivalence eco1-equivalence-bad

# ----------------------------------------------------------------------------
# Reference netlist
# ----------------------------------------------------------------------------
eco1-synth: $(ECO1_NETLIST)

# ----------------------------------------------------------------------------
# Start of the ECO
# ----------------------------------------------------------------------------
# The routed release database, its constraints and its chain order are
# copied once. They are not prerequisites of the release's own rules here, so
# that no ECO target can start a stage of the release.
$(ECO1_START)/5_route.odb $(ECO1_START)/5_route.sdc $(ECO1_START)/scan_chains.tsv:
	@test -f $(RESULTS)/$(notdir $@) || { echo "$(RESULTS)/$(notdir $@) is missing: make gds builds the release"; exit 1; }
	mkdir -p $(ECO1_START)
	cp -p $(RESULTS)/$(notdir $@) $@

# ----------------------------------------------------------------------------
# ECO script
# ----------------------------------------------------------------------------
eco1-layout: $(ECO1_RESULTS)/5_route.odb

$(ECO1_RESULTS)/5_route.odb: $(ECO1_START)/5_route.odb $(ECO1_START)/5_route.sdc $(ECO1_START)/scan_chains.tsv \
                             $(ECO1_NETLIST) $(ECO1_SCRIPTS) flow/config.mk
	mkdir -p $(ECO1_OBJECTS) $(ECO1_RESULTS)
	$(ECO1_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/eco1/eco1.tcl) RUN_LOG_NAME_STEM=5_4_eco1 \
	  ECO_INPUT=$(abspath $(ECO1_START))/5_route.odb ECO_NETLIST=$(abspath $(ECO1_NETLIST)) \
	  ECO_CHAINS_IN=$(abspath $(ECO1_START))/scan_chains.tsv ECO_CHAINS_OUT=$(abspath $(ECO1_RESULTS))/scan_chains.tsv \
	  ECO_DIR=$(abspath $(ECO1_OBJECTS))/eco1 ECO_OUTPUT=$(abspath $@) > $(ECO1_OBJECTS)/eco1.log 2>&1 \
	  || { tail -30 $(ECO1_OBJECTS)/eco1.log; exit 1; }
	grep '^eco1: summary:' $(ECO1_OBJECTS)/eco1.log || { tail -30 $(ECO1_OBJECTS)/eco1.log; exit 1; }
	cp $(ECO1_START)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc

# ----------------------------------------------------------------------------
# Metal fill, final database and DEF, stream
# ----------------------------------------------------------------------------
# The release's own finishing stages on the ECO's variant, with the stream's
# pin shapes drawn as the release draws them
eco1-gds: $(ECO1_RESULTS)/6_final.gds

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/5_route.odb $(FILL_RULES) $(STREAM_TECH) flow/scripts/pin_shapes.py
	$(ECO1_FLOW) do-finish
	$(ECO1_FLOW) do-gds
	klayout -zz -rd input=$(ECO1_RESULTS)/6_1_merged.gds -rd output=$@ -r flow/scripts/pin_shapes.py \
	  > $(ECO1_DIR)/pin_shapes.log 2>&1 || { tail -20 $(ECO1_DIR)/pin_shapes.log; exit 1; }
	cat $(ECO1_DIR)/pin_shapes.log

# The final report of the finishing stages writes the DEF
eco1-def: $(ECO1_RESULTS)/6_final.def

$(ECO1_RESULTS)/6_final.def: $(ECO1_RESULTS)/6_final.gds
	@test -f $@ || { echo "$@ was not written by the finishing stages"; exit 1; }

# ----------------------------------------------------------------------------
# Scan chains of the ECO layout
# ----------------------------------------------------------------------------
# The chain table traced from the final DEF against the ECO's chain order,
# and the shift simulation through every chain of the final netlist
ECO1_TABLES := $(ECO1_DIR)/tables

.PHONY: eco1-chain-table eco1-scan-shift

eco1-chain-table: $(ECO1_RESULTS)/6_final.def $(SRAM_LEF) scripts/chain_table.tcl
	mkdir -p $(ECO1_TABLES)
	LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" DEF=$(ECO1_RESULTS)/6_final.def \
	CHAIN_FILE=$(ECO1_RESULTS)/scan_chains.tsv TABLE=$(ECO1_TABLES)/scan_chains.rst \
	openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/chain_table.tcl \
	  > $(ECO1_TABLES)/chain_table.log 2>&1 || { grep '^chain_table:' $(ECO1_TABLES)/chain_table.log \
	  || tail -20 $(ECO1_TABLES)/chain_table.log; exit 1; }
	grep '^chain_table:' $(ECO1_TABLES)/chain_table.log

eco1-scan-shift: $(ECO1_RESULTS)/6_final.def
	PDK_ROOT=$(PDK_ROOT) SIMULATION_COMMAND="$(SHIFT_SIM)" scripts/scan_shift.sh \
	  $(ECO1_RESULTS)/6_final.v $(ECO1_RESULTS)/scan_chains.tsv $(ECO1_DIR)/scan_shift

include tools/eco1.mk
