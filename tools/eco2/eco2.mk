# ============================================================================
# eco2.mk : synthesis and layout tool commands of ECO 2
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# Same script, libraries, constraints and register policy as the release.
# The netlist is replaced only when synthesis gives a different one.
$(ECO2_NETLIST): $(ECO2_SYNTH_DIR)/synth.stamp ;

$(ECO2_SYNTH_DIR)/synth.stamp: $(ECO2_STAMP) tools/synth.tcl $(FLOW_SDC) $(SYNTH_LIBS) $(SYNTH_LEFS)
	mkdir -p $(ECO2_SYNTH_DIR)
	DESIGN=$(DESIGN) NUM_CORES=$(NUM_CORES) NETLIST=$(ECO2_NETLIST).new SYNTH_DIR=$(ECO2_SYNTH_DIR) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	RTL_FILES="$(ECO2_RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" \
	SYNTH_SDC=$(FLOW_SDC) SDC_READ_DIR=$(SDC_READ_DIR) \
	$(SYNTHESIS) tools/synth.tcl > $(ECO2_SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -40 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	cmp -s $(ECO2_NETLIST).new $(ECO2_NETLIST) || cp $(ECO2_NETLIST).new $(ECO2_NETLIST)
	rm $(ECO2_NETLIST).new
	touch $@

# ----------------------------------------------------------------------------
# Layout steps
# ----------------------------------------------------------------------------
ECO2_LAYOUT_RUN = $(LAYOUT) -exit -no_init -threads $(NUM_CORES)

$(ECO2_EDITED): $(ECO2_START)/6_final.odb flow/scripts/eco2/edit.tcl
	mkdir -p $(ECO2_LAYOUT)
	ECO_INPUT=$< ECO_DIR=$(ECO2_LAYOUT) SPARE_PREFIX=$(ECO2_SPARE_PREFIX) \
	VALID_REGISTER='$(ECO2_VALID)' ZERO_REGISTER='$(ECO2_ZERO)' REVISION_STRAPS='$(ECO2_STRAPS)' \
	$(ECO2_LAYOUT_RUN) flow/scripts/eco2/edit.tcl > $(ECO2_LAYOUT)/edit.log 2>&1 \
	|| { grep '^eco2' $(ECO2_LAYOUT)/edit.log || tail -20 $(ECO2_LAYOUT)/edit.log; exit 1; }
	grep '^eco2' $(ECO2_LAYOUT)/edit.log

$(ECO2_ROUTED): $(ECO2_EDITED) flow/scripts/eco2/route.tcl
	ECO_DIR=$(ECO2_LAYOUT) ROUTE_LAYERS="$(ECO2_ROUTE_LAYERS)" \
	$(ECO2_LAYOUT_RUN) flow/scripts/eco2/route.tcl > $(ECO2_LAYOUT)/route.log 2>&1 \
	|| { grep '^eco2_route' $(ECO2_LAYOUT)/route.log || tail -20 $(ECO2_LAYOUT)/route.log; exit 1; }
	grep '^eco2_route' $(ECO2_LAYOUT)/route.log

$(ECO2_RESULTS)/6_final.def: $(ECO2_LAYOUT)/spliced.def $(ECO2_LAYOUT)/fill.json $(SRAM_LEF) flow/scripts/eco2/finish.tcl
	mkdir -p $(ECO2_RESULTS)
	LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" SPLICED_DEF=$< FILL_RULES=$(ECO2_LAYOUT)/fill.json \
	SPARE_PREFIX=$(ECO2_SPARE_PREFIX) REVISION_CELLS='$(ECO2_REVISION_CELLS)' OUTPUT_DIR=$(ECO2_RESULTS) \
	$(ECO2_LAYOUT_RUN) flow/scripts/eco2/finish.tcl > $(ECO2_LAYOUT)/finish.log 2>&1 \
	|| { grep '^eco2_finish' $(ECO2_LAYOUT)/finish.log || tail -20 $(ECO2_LAYOUT)/finish.log; exit 1; }
	grep '^eco2_finish' $(ECO2_LAYOUT)/finish.log
