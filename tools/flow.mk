# ============================================================================
# flow.mk : synthesis and layout tool commands
# ============================================================================

SYNTHESIS := gatesyn
LAYOUT    := /usr/local/bin/laypnr

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(NETLIST): tools/synth.tcl $(RTL_FILES) $(FLOW_SDC) $(GRADE_TABLE) $(SYNTH_LIBS) $(SYNTH_LEFS) | $(SYNTH_DIR)
	DESIGN=$(DESIGN) NUM_CORES=$(NUM_CORES) NETLIST=$@ SYNTH_DIR=$(SYNTH_DIR) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" \
	SYNTH_SDC=$(FLOW_SDC) SDC_READ_DIR=$(SDC_READ_DIR) SDC_GRADE=$(FLOW_GRADE) \
	$(SYNTHESIS) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log || true

# ----------------------------------------------------------------------------
# Layout, on the stock flow's make file and scripts
# ----------------------------------------------------------------------------
# The netlist and constraints are copied in by this make file, so the stock
# flow is told never to remake them.
FLOW = SDC_GRADE=$(FLOW_GRADE) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(NUM_CORES) \
       BUILD_DIR=$(abspath $(BUILD_DIR)) FLOW_SDC=$(abspath $(FLOW_SDC)) \
       -o $(abspath $(RESULTS))/1_2_yosys.v -o $(abspath $(RESULTS))/1_2_yosys.sdc

# DEF of a layout database, for sign-off and the picture
write_def = DATABASE=$(1) DEF=$(2) $(LAYOUT) -exit -no_init flow/scripts/write_def.tcl > $(BUILD_DIR)/write_def.log 2>&1 \
            || { tail -20 $(BUILD_DIR)/write_def.log; exit 1; }

# The tree builder bounds its own skew well inside the 0.5 ns of rx_fclk, so
# that cts_balance.tcl can align the branches afterwards.
export CTS_TOOL_OPTIONS := -max_skew 0.25

# Slack by unit and the port paths of one stage's database at the slow
# corner, at a grade of the constraints: make trial-report STAGE=4_cts GRADE=80
.PHONY: trial-report
STAGE ?= 4_cts
TRIAL_DIR := $(BUILD_DIR)/trials

trial-report: $(SRAM_LIB)
	@mkdir -p $(TRIAL_DIR)
	SDC_GRADE=$(GRADE) SDC_SCAN_FREE=0 SLACK_LIMIT=$(if $(filter 75,$(GRADE)),0.817,0.0) \
	LIB_FILES="$(SLOW_LIB) $(SRAM_LIB)" DATABASE=$(RESULTS)/$(STAGE).odb SDC_FILE=$(FLOW_SDC) \
	RC_FILE=$(PLATFORM_DIR)/setRC.tcl WIRES=$(if $(filter 5_1_grt,$(STAGE)),global_route,placement) \
	SPEF=$(if $(filter 6_final,$(STAGE)),$(RESULTS)/6_final.spef) \
	$(LAYOUT) -exit -no_init -threads $(NUM_CORES) flow/scripts/trial_report.tcl \
	  > $(TRIAL_DIR)/$(STAGE).$(GRADE).log 2>&1 || { tail -20 $(TRIAL_DIR)/$(STAGE).$(GRADE).log; exit 1; }
	grep -E '^trial_report:|^worst slack|^Design area' $(TRIAL_DIR)/$(STAGE).$(GRADE).log
