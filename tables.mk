# ============================================================================
# tables.mk : pin order, scan chains and lane capture tables
# ============================================================================

TABLES_WORK     := $(BUILD_DIR)/tables
FINAL_DEF       := $(RESULTS)/6_final.def
CHAIN_FILE      := $(RESULTS)/scan_chains.tsv
FUNC_SDC        := flow/sdc/$(DESIGN)_func.sdc
PIN_TABLE       := $(VIEWS_DIR)/handoff/pin_order.rst
CHAIN_TABLE     := $(VIEWS_DIR)/handoff/scan_chains.rst
PIN_DOC         := doc/pin_order.rst
CAPTURE_DOC     := runs/capture_report.rst
CAPTURE_CORNERS := ss ff
RUN             ?= run 05

HANDOFF_EXTRA += $(PIN_TABLE) $(CHAIN_TABLE)

.PHONY: pin-table pin-table-doc chain-table capture-report tables-bad-inputs

# The tables read the routed layout and the chain order as the flow wrote
# them, and never start the flow themselves. The rule names the release's
# files, so that FINAL_DEF and CHAIN_FILE can name another layout's.
$(RESULTS)/6_final.def $(RESULTS)/scan_chains.tsv:
	@echo "$@ is missing: make gds writes it"; exit 1

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

# The functional constraints are read as the flow reads them, so that the
# scan ports have their delays against scan_clk.
pin-table: $(PIN_TABLE)

$(PIN_TABLE): $(FINAL_DEF) $(FUNC_SDC) $(SRAM_LIB) $(SRAM_LEF) scripts/pin_table.tcl scripts/rst_text.tcl
	mkdir -p $(dir $@) $(TABLES_WORK)
	LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" LIB_FILES="$(SLOW_LIB) $(SRAM_LIB)" DEF=$(FINAL_DEF) \
	SDC_FILE=$(FUNC_SDC) SDC_SCAN_FREE=1 WORK_DIR=$(TABLES_WORK) TABLE=$@ \
	openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/pin_table.tcl \
	  > $(TABLES_WORK)/pin_table.log 2>&1 || { tail -20 $(TABLES_WORK)/pin_table.log; exit 1; }
	grep '^pin_table:' $(TABLES_WORK)/pin_table.log

pin-table-doc: $(PIN_TABLE)
	cp $< $(PIN_DOC)

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

chain-table: $(CHAIN_TABLE)

$(CHAIN_TABLE): $(FINAL_DEF) $(CHAIN_FILE) $(SRAM_LEF) scripts/chain_table.tcl scripts/rst_text.tcl
	mkdir -p $(dir $@) $(TABLES_WORK)
	LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" DEF=$(FINAL_DEF) CHAIN_FILE=$(CHAIN_FILE) TABLE=$@ \
	openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/chain_table.tcl \
	  > $(TABLES_WORK)/chain_table.log 2>&1 || { grep '^chain_table:' $(TABLES_WORK)/chain_table.log \
	  || tail -20 $(TABLES_WORK)/chain_table.log; exit 1; }
	grep '^chain_table:' $(TABLES_WORK)/chain_table.log

# ----------------------------------------------------------------------------
# Lane capture
# ----------------------------------------------------------------------------

# Each corner runs with its own cells and the sign-off parasitics. The
# document is written from whatever both reports give, and the target fails
# where either report failed.
capture_run = DEF=$(FINAL_DEF) LEF_FILES="$(LAYOUT_LEFS)" LIB_FILES="$(LIBS_$(1))" SPEF=$(SPEF_$(1)) \
              SDC_FILE=$(FUNC_SDC) SDC_SCAN_FREE=0 CORNER=$(1) MODE=func \
              openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/capture_report.tcl \
              > $(TABLES_WORK)/capture_report.$(1).log 2>&1

capture-report: $(FINAL_DEF) $(SRAM_LIB) $(SRAM_LEF)
	@mkdir -p $(TABLES_WORK); \
	commit=$$(git rev-parse --short HEAD) || exit 1; \
	status=0; \
	$(foreach corner,$(CAPTURE_CORNERS),$(call capture_run,$(corner)) || status=1; \
	  tail -1 $(TABLES_WORK)/capture_report.$(corner).log;) \
	tclsh scripts/capture_doc.tcl $(CAPTURE_DOC) "$(RUN)" $$commit "$(LANE_WINDOW_NS)" \
	  $(foreach corner,$(CAPTURE_CORNERS),$(corner)=$(TABLES_WORK)/capture_report.$(corner).log) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each generator must refuse a planted fault: a port without a clock, a chain
# file out of the traced order, and a capture report cut short.
tables-bad-inputs: $(FINAL_DEF) $(CHAIN_FILE) $(SRAM_LIB) $(SRAM_LEF)
	LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" LIB_FILES="$(SLOW_LIB) $(SRAM_LIB)" DEF=$(FINAL_DEF) \
	CHAIN_FILE=$(CHAIN_FILE) CAPTURE_LOG=$(TABLES_WORK)/capture_report.ss.log WINDOW=$(LANE_WINDOW_NS) \
	tests/tables/bad_inputs.sh $(TABLES_WORK)/bad_inputs
