# ============================================================================
# views.mk : hand-off views, checks and constraints
# ============================================================================

HANDOFF_DIR    := $(VIEWS_DIR)/handoff
HANDOFF_WORK   := $(VIEWS_DIR)/handoff_work
VIEW_SCRIPTS   := flow/scripts/views
VIEW_CORNERS   := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES     := func shift
FINAL_GDS      := $(RESULTS)/6_final.gds
FINAL_DB       := $(RESULTS)/6_final.odb
SIGNOFF_DIR    := $(BUILD_DIR)/signoff/$(DESIGN)
SIGNOFF_SPEFS  := $(SIGNOFF_DIR)/parasitics
SIGNOFF_LAYOUT := $(SIGNOFF_DIR)/layout
SIGNOFF_REPORT := $(SIGNOFF_DIR)/report.json
SRAM_KIT_LIB   := $(KIT_DIR)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
corner_lib      = $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib

# Lane window at the pins, on each side of each rx_fclk edge (ns)
LANE_PORTS     := rx_d rx_v
LANE_CLOCK     := rx_fclk
LANE_WINDOW_NS := 1.3

# Scan ports of the shift model
SCAN_CLOCK   := scan_clk
SCAN_INPUTS  := scan_in
SCAN_OUTPUTS := scan_out

# Output whose clock-to-output must fall from the slow to the fast model
OUTPUT_PIN_func  := err_tdata[0]
OUTPUT_PIN_shift := scan_out[0]

# Load on each output when the models are read back (pF)
CHECK_LOAD := 0.010

# Hand-off SDC against sign-off, share of the capturing clock's period (%)
SDC_TOLERANCE_PCT := 2

# Views added by other make files
HANDOFF_EXTRA ?=

HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef .v _physical.v) \
                 $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner).lib)) \
                 $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) \
                 $(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc)
HANDOFF_CHECKS := $(HANDOFF_WORK)/physical_netlist.txt \
                  $(foreach mode,$(VIEW_MODES),$(HANDOFF_WORK)/clock_to_output_$(mode).txt) \
                  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK)/sdc_check_$(mode)_$(corner).txt))

.PHONY: views views-bad

# Other make files may append to HANDOFF_EXTRA after this one is read
.SECONDEXPANSION:
views: $(HANDOFF_FILES) $(HANDOFF_CHECKS) $$(HANDOFF_EXTRA)
	@echo "Hand-off views in $(HANDOFF_DIR)"

$(HANDOFF_DIR) $(HANDOFF_WORK):
	mkdir -p $@

# ============================================================================
# Layout
# ============================================================================

# The abstract and the raw timing models come from the router's rules in
# tools/views.mk.

# The final stream already carries each pin shape on the metal datatype as
# well, so the copy is only checked for it.
$(HANDOFF_DIR)/$(DESIGN).gds: $(FINAL_GDS) $(VIEW_SCRIPTS)/gds_pins.py | $(HANDOFF_DIR) $(HANDOFF_WORK)
	cp $< $@
	klayout -zz -rd input=$@ -r $(VIEW_SCRIPTS)/gds_pins.py > $(HANDOFF_WORK)/gds_pins.log 2>&1 \
	|| { tail -20 $(HANDOFF_WORK)/gds_pins.log; exit 1; }
	cat $(HANDOFF_WORK)/gds_pins.log

# ============================================================================
# Netlist and parasitics
# ============================================================================

# Sign-off's netlist and extraction, which name the same antenna diodes and
# so are handed over together. A sign-off run older than the layout is
# refused, since its views would describe another layout.
signoff_current = test $(1) -nt $(FINAL_DB) \
                  || { echo "views: $(1) is older than $(FINAL_DB): run make signoff"; exit 1; }

$(SIGNOFF_LAYOUT)/final.v $(foreach corner,$(VIEW_CORNERS),$(SIGNOFF_SPEFS)/$(corner).spef):
	@echo "views: $@ is missing: run make signoff"; exit 1

$(HANDOFF_DIR)/$(DESIGN).v: $(SIGNOFF_LAYOUT)/final.v $(FINAL_GDS) | $(HANDOFF_DIR) $(HANDOFF_WORK)
	@$(call signoff_current,$<)
	cp $< $@
	echo "netlist from $<" | tee $(HANDOFF_WORK)/netlist.txt

# Every placed cell with its supply pins, taps, decap, fill and spare cells
# included, as LVS of the chip sees the block. It must hold each cell as
# often as the routed DEF does.
$(HANDOFF_DIR)/$(DESIGN)_physical.v: $(DEF) $(VIEW_SCRIPTS)/physical_netlist.tcl | $(HANDOFF_DIR) $(HANDOFF_WORK)
	LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" DEF=$< NETLIST=$@ \
	openroad -exit -no_init -no_splash $(VIEW_SCRIPTS)/physical_netlist.tcl > $(HANDOFF_WORK)/physical_netlist.log 2>&1 \
	|| { tail -20 $(HANDOFF_WORK)/physical_netlist.log; exit 1; }

$(HANDOFF_WORK)/physical_netlist.txt: $(DEF) $(HANDOFF_DIR)/$(DESIGN)_physical.v $(VIEW_SCRIPTS)/netlist_cells.py
	python3 $(VIEW_SCRIPTS)/netlist_cells.py $(DEF) $(HANDOFF_DIR)/$(DESIGN)_physical.v > $@.log \
	|| { cat $@.log; exit 1; }
	mv $@.log $@
	cat $@

define corner_spef
$(HANDOFF_DIR)/$(DESIGN)_$(1).spef: $(SIGNOFF_SPEFS)/$(1).spef $(FINAL_GDS) | $(HANDOFF_DIR) $(HANDOFF_WORK)
	@$$(call signoff_current,$$<)
	cp $$< $$@
	echo "$(1) parasitics from $$<" | tee $(HANDOFF_WORK)/parasitics_$(1).txt
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_spef,$(corner))))

# ============================================================================
# Constraints
# ============================================================================

# Each corner resolves the flow SDC in a session of its own, as sign-off does,
# and the hand-off file takes one figure for all corners.
define corner_template
$(HANDOFF_WORK)/sdc_$(1)_$(2).template: flow/sdc/$(DESIGN)_$(1).sdc $(VIEW_SCRIPTS)/handoff_sdc.tcl \
                                        $(SIGNOFF_LAYOUT)/final.odb $(HANDOFF_DIR)/$(DESIGN)_$(2).spef | $(HANDOFF_WORK)
	DATABASE=$(SIGNOFF_LAYOUT)/final.odb LIB_FILES="$(call corner_lib,$(2)) $(SRAM_KIT_LIB)" \
	SPEF_FILE=$(HANDOFF_DIR)/$(DESIGN)_$(2).spef FLOW_SDC=flow/sdc/$(DESIGN)_$(1).sdc CORNER=$(2) \
	TEMPLATE=$$@ ARRIVALS=$(HANDOFF_WORK)/sdc_$(1)_$(2).arrivals \
	openroad -exit -no_init -no_splash -threads 1 $(VIEW_SCRIPTS)/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$(1)_$(2).log 2>&1 \
	|| { tail -20 $(HANDOFF_WORK)/sdc_$(1)_$(2).log; exit 1; }
	tail -1 $(HANDOFF_WORK)/sdc_$(1)_$(2).log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_template,$(mode),$(corner)))))

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK)/sdc_%_$(corner).template) \
                                $(VIEW_SCRIPTS)/handoff_sdc_merge.tcl | $(HANDOFF_DIR)
	tclsh $(VIEW_SCRIPTS)/handoff_sdc_merge.tcl flow/sdc/$(DESIGN)_$*.sdc $@ \
	  $(foreach corner,$(VIEW_CORNERS),$(corner) $(HANDOFF_WORK)/sdc_$*_$(corner).template $(HANDOFF_WORK)/sdc_$*_$(corner).arrivals)

# Each hand-off SDC is read in a fresh session with the hand-off netlist and
# a corner's parasitics, and must give sign-off's worst slacks there.
sdc_check_env = NETLIST=$(HANDOFF_DIR)/$(DESIGN).v LIB_FILES="$(call corner_lib,$(2)) $(SRAM_KIT_LIB)" \
                SPEF_FILE=$(HANDOFF_DIR)/$(DESIGN)_$(2).spef DESIGN=$(DESIGN) MODE=$(1) CORNER=$(2) \
                TOLERANCE_PCT=$(SDC_TOLERANCE_PCT)
signoff_figure = `python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"][sys.argv[2]])' \
                   $(SIGNOFF_REPORT) $(1)`

define corner_sdc_check
$(HANDOFF_WORK)/sdc_check_$(1)_$(2).txt: $(HANDOFF_DIR)/$(DESIGN)_$(1).sdc $(HANDOFF_DIR)/$(DESIGN).v \
                                         $(HANDOFF_DIR)/$(DESIGN)_$(2).spef $(VIEW_SCRIPTS)/sdc_check.tcl $(SIGNOFF_REPORT)
	setup=$(call signoff_figure,setup_slack_$(1)_$(2)_ns) && hold=$(call signoff_figure,hold_slack_$(1)_$(2)_ns) && \
	$(call sdc_check_env,$(1),$(2)) SDC_FILE=$$< SETUP_SLACK=$$$$setup HOLD_SLACK=$$$$hold \
	sta -no_init -no_splash -exit $(VIEW_SCRIPTS)/sdc_check.tcl > $$@.log 2>&1 \
	|| { grep '^sdc check' $$@.log || tail -20 $$@.log; exit 1; }
	mv $$@.log $$@
	grep '^sdc check' $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_sdc_check,$(mode),$(corner)))))


# ============================================================================
# Timing models
# ============================================================================

# The model counts the driving cell of the clock port into every arc, so its
# SDC leaves the port drivers out.
$(HANDOFF_WORK)/model_%.sdc: flow/sdc/$(DESIGN)_%.sdc | $(HANDOFF_WORK)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

# Each model is read back on its own. The functional one must show the lane
# window, the shift one the scan ports against scan_clk.
MODEL_CHECK_func  = WINDOW=$(LANE_WINDOW_NS) LANE_CLOCK=$(LANE_CLOCK) LANE_PORTS="$(LANE_PORTS)"
MODEL_CHECK_shift = SCAN_CLOCK=$(SCAN_CLOCK) SCAN_INPUTS="$(SCAN_INPUTS)" SCAN_OUTPUTS="$(SCAN_OUTPUTS)"

define corner_model_check
$(HANDOFF_WORK)/model_check_$(1)_$(2).txt: $(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).lib $(VIEW_SCRIPTS)/model_check.tcl
	MODEL=$$< WRAPPER=$(HANDOFF_WORK)/model_check_$(1)_$(2).v LOAD=$(CHECK_LOAD) OUTPUT_PIN='$(OUTPUT_PIN_$(1))' \
	$$(MODEL_CHECK_$(1)) sta -no_init -no_splash -exit $(VIEW_SCRIPTS)/model_check.tcl > $$@.log 2>&1 \
	|| { tail -20 $$@.log; exit 1; }
	mv $$@.log $$@
	cat $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_model_check,$(mode),$(corner)))))

# The functional models carry the lane window. The shift models have no lane
# arcs, since shift cuts every path from the lanes.
$(HANDOFF_DIR)/$(DESIGN)_func_%.lib: $(HANDOFF_WORK)/$(DESIGN)_func_%.raw.lib $(VIEW_SCRIPTS)/lane_window.tcl | $(HANDOFF_DIR)
	tclsh $(VIEW_SCRIPTS)/lane_window.tcl $< $@ $(LANE_WINDOW_NS) $(LANE_CLOCK) $(LANE_PORTS) \
	  > $(HANDOFF_WORK)/lane_window_$*.log 2>&1 || { cat $(HANDOFF_WORK)/lane_window_$*.log; exit 1; }
	cat $(HANDOFF_WORK)/lane_window_$*.log

$(HANDOFF_DIR)/$(DESIGN)_shift_%.lib: $(HANDOFF_WORK)/$(DESIGN)_shift_%.raw.lib | $(HANDOFF_DIR)
	cp $< $@

# The fast model must launch its outputs earlier than the typical, and the
# typical earlier than the slow
$(HANDOFF_WORK)/clock_to_output_%.txt: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK)/model_check_%_$(corner).txt)
	for corner in $(VIEW_CORNERS); do \
	  echo "$$corner $$(awk '/^clock_to_output/ { print $$2, $$3 }' $(HANDOFF_WORK)/model_check_$*_$$corner.txt)"; \
	done > $@
	cat $@
	sort -k3 -g -r $@ | awk '{ print $$1 }' | tr '\n' ' ' | grep -qx '$(VIEW_CORNERS) ' \
	|| { echo "clock-to-output does not fall from the slow to the fast model"; exit 1; }

# ============================================================================
# Checks on bad inputs
# ============================================================================

# The SDC check must fail on bad copies of the shift SDC at the slow corner,
# and the shift model check on a functional model.
views-bad: $(HANDOFF_DIR)/$(DESIGN)_shift.sdc $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_ss_100C_1v60.spef \
           $(HANDOFF_DIR)/$(DESIGN)_func_ss_100C_1v60.lib $(HANDOFF_DIR)/$(DESIGN)_physical.v
	setup=$(call signoff_figure,setup_slack_shift_ss_100C_1v60_ns) && hold=$(call signoff_figure,hold_slack_shift_ss_100C_1v60_ns) && \
	$(call sdc_check_env,shift,ss_100C_1v60) SDC_FILE=$< SETUP_SLACK=$$setup HOLD_SLACK=$$hold \
	WORK_DIR=$(HANDOFF_WORK)/bad CHECK_SCRIPT=$(VIEW_SCRIPTS)/sdc_check.tcl tests/views/bad_sdc.sh
	MODEL=$(HANDOFF_DIR)/$(DESIGN)_func_ss_100C_1v60.lib WORK_DIR=$(HANDOFF_WORK)/bad \
	CHECK_SCRIPT=$(VIEW_SCRIPTS)/model_check.tcl tests/views/bad_model.sh
	mkdir -p $(HANDOFF_WORK)/bad
	awk '!dropped && /__decap_/ { dropped = 1; next } { print }' $(HANDOFF_DIR)/$(DESIGN)_physical.v > $(HANDOFF_WORK)/bad/physical.v
	if python3 $(VIEW_SCRIPTS)/netlist_cells.py $(DEF) $(HANDOFF_WORK)/bad/physical.v > $(HANDOFF_WORK)/bad/physical.log; then \
	  echo "bad physical netlist: the check passed a netlist without one decap cell"; exit 1; \
	fi
	echo "bad physical netlist: failed as expected: $$(grep FAIL $(HANDOFF_WORK)/bad/physical.log | head -1)"
