# ============================================================================
# views.mk : hand-off views, checks and constraints
# ============================================================================

HANDOFF_DIR    := $(VIEWS_DIR)/handoff
HANDOFF_WORK   := $(VIEWS_DIR)/handoff_work
VIEW_SCRIPTS   := flow/scripts/views
VIEW_GRADES    := 75 80
VIEW_CORNERS   := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES     := func shift
FINAL_GDS      := $(RESULTS)/6_final.gds
FINAL_DB       := $(RESULTS)/6_final.odb
SRAM_KIT_LIB   := $(KIT_DIR)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
corner_lib      = $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib

# Both grades are signed off on one layout, so the netlist and parasitics
# come from the specification's run, and each grade's run gives its own
# slacks. A run's folder is named after its configuration.
SIGNOFF_DIR    := $(BUILD_DIR)/signoff/$(DESIGN)
SIGNOFF_SPEFS  := $(SIGNOFF_DIR)/parasitics
SIGNOFF_LAYOUT := $(SIGNOFF_DIR)/layout
GRADE_CONFIG_75 := $(DESIGN)
GRADE_CONFIG_80 := $(DESIGN)_80
grade_run       = $(BUILD_DIR)/signoff/$(GRADE_CONFIG_$(1))
grade_report    = $(call grade_run,$(1))/report.json
grade_limits    = signoff/$(GRADE_CONFIG_$(1)).limits.toml

# Folders of each grade's constraints and timing models, beside the shared
# views
grade_dir  = $(HANDOFF_DIR)/grade_$(1)
grade_work = $(HANDOFF_WORK)/grade_$(1)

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

# Grade whose views take the planted faults of make views-bad, and the
# crossing bound planted in its functional SDC (the other grade's clk_core)
BAD_GRADE    := 80
BAD_CROSSING := 13.3333

# Views added by other make files
HANDOFF_EXTRA ?=

HANDOFF_SHARED := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef .v _physical.v) \
                  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) \
                  $(HANDOFF_WORK)/physical_netlist.txt
grade_files     = $(foreach mode,$(VIEW_MODES),$(call grade_dir,$(1))/$(DESIGN)_$(1)_$(mode).sdc \
                    $(foreach corner,$(VIEW_CORNERS),$(call grade_dir,$(1))/$(DESIGN)_$(1)_$(mode)_$(corner).lib))
grade_checks    = $(call grade_work,$(1))/signoff_layout.txt \
                  $(foreach mode,$(VIEW_MODES),$(call grade_work,$(1))/clock_to_output_$(mode).txt \
                    $(foreach corner,$(VIEW_CORNERS),$(call grade_work,$(1))/sdc_check_$(mode)_$(corner).txt))

.PHONY: views views-bad $(addprefix views-,$(VIEW_GRADES))

# make views writes and checks both grades, make views-75 or views-80 one of
# them with the shared views. Other make files may append to HANDOFF_EXTRA
# after this one is read.
.SECONDEXPANSION:
views: $(HANDOFF_SHARED) $(foreach grade,$(VIEW_GRADES),$(call grade_files,$(grade)) $(call grade_checks,$(grade))) \
       $$(HANDOFF_EXTRA)
	@echo "Hand-off views in $(HANDOFF_DIR), grades $(VIEW_GRADES) in $(foreach grade,$(VIEW_GRADES),grade_$(grade))"

define grade_target
views-$(1): $(HANDOFF_SHARED) $(call grade_files,$(1)) $(call grade_checks,$(1)) $$$$(HANDOFF_EXTRA)
	@echo "Hand-off views in $(HANDOFF_DIR), grade $(1) in grade_$(1)"
endef
$(foreach grade,$(VIEW_GRADES),$(eval $(call grade_target,$(grade))))

$(HANDOFF_DIR) $(HANDOFF_WORK) $(foreach grade,$(VIEW_GRADES),$(call grade_dir,$(grade)) $(call grade_work,$(grade))):
	mkdir -p $@

# ============================================================================
# Layout
# ============================================================================

# The abstract and the raw timing models come from the router's rules in
# tools/views.mk.

# The views read the routed layout as the flow wrote it and never start the
# flow themselves, so they hang on the final database, which has no rule,
# and not on the stream, whose rule runs every stage that is out of date.
$(FINAL_DB):
	@echo "views: $@ is missing: make gds writes it"; exit 1

# The final stream already carries each pin shape on the metal datatype as
# well, so the copy is only checked for it.
$(HANDOFF_DIR)/$(DESIGN).gds: $(FINAL_DB) $(VIEW_SCRIPTS)/gds_pins.py | $(HANDOFF_DIR) $(HANDOFF_WORK)
	test -f $(FINAL_GDS) && ! test $(FINAL_GDS) -ot $(FINAL_DB) \
	|| { echo "views: $(FINAL_GDS) is missing or older than $(FINAL_DB): run make gds"; exit 1; }
	cp $(FINAL_GDS) $@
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
                  || { echo "views: $(1) is older than $(FINAL_DB): run $(or $(2),make signoff)"; exit 1; }

$(SIGNOFF_LAYOUT)/final.v $(SIGNOFF_LAYOUT)/final.odb $(foreach corner,$(VIEW_CORNERS),$(SIGNOFF_SPEFS)/$(corner).spef):
	@echo "views: $@ is missing: run make signoff"; exit 1

define grade_report_rule
$(call grade_report,$(1)):
	@echo "views: $$@ is missing: sign off grade $(1) (signoff/$(GRADE_CONFIG_$(1)).toml)"; exit 1
endef
$(foreach grade,$(VIEW_GRADES),$(eval $(call grade_report_rule,$(grade))))

$(HANDOFF_DIR)/$(DESIGN).v: $(SIGNOFF_LAYOUT)/final.v $(FINAL_DB) | $(HANDOFF_DIR) $(HANDOFF_WORK)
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
$(HANDOFF_DIR)/$(DESIGN)_$(1).spef: $(SIGNOFF_SPEFS)/$(1).spef $(FINAL_DB) | $(HANDOFF_DIR) $(HANDOFF_WORK)
	@$$(call signoff_current,$$<)
	cp $$< $$@
	echo "$(1) parasitics from $$<" | tee $(HANDOFF_WORK)/parasitics_$(1).txt
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_spef,$(corner))))

# Each grade's run must have signed off the netlist and extraction that the
# shared views hold. Its parasitics differ from them in the date line alone.
spef_digest = grep -v '^\*DATE' $(1) | md5sum | cut -d' ' -f1
same_spef   = test "`$(call spef_digest,$(1))`" = "`$(call spef_digest,$(2))`" \
              || { echo "views: $(1) is not the extraction of $(2)"; exit 1; }

define grade_layout
$(call grade_work,$(1))/signoff_layout.txt: $(call grade_report,$(1)) $(HANDOFF_DIR)/$(DESIGN).v \
    $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) | $(call grade_work,$(1))
	cmp $(call grade_run,$(1))/layout/final.v $(HANDOFF_DIR)/$(DESIGN).v
	$(foreach corner,$(VIEW_CORNERS),$(call same_spef,$(call grade_run,$(1))/parasitics/$(corner).spef,$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) && ) true
	echo "grade $(1): the netlist and parasitics of $(call grade_run,$(1)) are the shared views" | tee $$@
endef
$(foreach grade,$(VIEW_GRADES),$(eval $(call grade_layout,$(grade))))

# ============================================================================
# Constraints
# ============================================================================

# Each grade and corner resolves the flow SDC in a session of its own, as
# sign-off does, and the grade's hand-off file takes one figure for all
# corners.
define corner_template
$(call grade_work,$(1))/sdc_$(2)_$(3).template: flow/sdc/$(DESIGN)_$(2).sdc $(GRADE_TABLE) $(VIEW_SCRIPTS)/handoff_sdc.tcl \
    $(SIGNOFF_LAYOUT)/final.odb $(HANDOFF_DIR)/$(DESIGN)_$(3).spef | $(call grade_work,$(1))
	SDC_GRADE=$(1) DATABASE=$(SIGNOFF_LAYOUT)/final.odb LIB_FILES="$(call corner_lib,$(3)) $(SRAM_KIT_LIB)" \
	SPEF_FILE=$(HANDOFF_DIR)/$(DESIGN)_$(3).spef FLOW_SDC=flow/sdc/$(DESIGN)_$(2).sdc CORNER=$(3) \
	TEMPLATE=$$@ ARRIVALS=$(call grade_work,$(1))/sdc_$(2)_$(3).arrivals \
	openroad -exit -no_init -no_splash -threads 1 $(VIEW_SCRIPTS)/handoff_sdc.tcl \
	  > $(call grade_work,$(1))/sdc_$(2)_$(3).log 2>&1 || { tail -20 $(call grade_work,$(1))/sdc_$(2)_$(3).log; exit 1; }
	tail -1 $(call grade_work,$(1))/sdc_$(2)_$(3).log
endef

define grade_sdc
$(call grade_dir,$(1))/$(DESIGN)_$(1)_$(2).sdc: $(foreach corner,$(VIEW_CORNERS),$(call grade_work,$(1))/sdc_$(2)_$(corner).template) \
    $(VIEW_SCRIPTS)/handoff_sdc_merge.tcl | $(call grade_dir,$(1))
	tclsh $(VIEW_SCRIPTS)/handoff_sdc_merge.tcl flow/sdc/$(DESIGN)_$(2).sdc $(1) $$@ \
	  $(foreach corner,$(VIEW_CORNERS),$(corner) $(call grade_work,$(1))/sdc_$(2)_$(corner).template $(call grade_work,$(1))/sdc_$(2)_$(corner).arrivals)
endef

# Each hand-off SDC is read in a fresh session with the hand-off netlist and
# a corner's parasitics. It must hold the clocks of its grade's limits, bound
# no crossing beyond the shorter period of its clocks, and give the grade's
# sign-off worst slacks there.
sdc_check_env  = NETLIST=$(HANDOFF_DIR)/$(DESIGN).v LIB_FILES="$(call corner_lib,$(3)) $(SRAM_KIT_LIB)" \
                 SPEF_FILE=$(HANDOFF_DIR)/$(DESIGN)_$(3).spef DESIGN=$(DESIGN) GRADE=$(1) MODE=$(2) CORNER=$(3) \
                 TOLERANCE_PCT=$(SDC_TOLERANCE_PCT)
signoff_figure = `python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"][sys.argv[2]])' \
                   $(call grade_report,$(1)) $(2)`
grade_clocks   = `python3 $(VIEW_SCRIPTS)/grade_clocks.py $(call grade_limits,$(1)) $(2)`
sdc_check_figures = setup=$(call signoff_figure,$(1),setup_slack_$(2)_$(3)_ns) && \
                    hold=$(call signoff_figure,$(1),hold_slack_$(2)_$(3)_ns) && \
                    clocks=$(call grade_clocks,$(1),$(2))

define corner_sdc_check
$(call grade_work,$(1))/sdc_check_$(2)_$(3).txt: $(call grade_dir,$(1))/$(DESIGN)_$(1)_$(2).sdc $(HANDOFF_DIR)/$(DESIGN).v \
    $(HANDOFF_DIR)/$(DESIGN)_$(3).spef $(VIEW_SCRIPTS)/sdc_check.tcl $(VIEW_SCRIPTS)/grade_clocks.py \
    $(call grade_report,$(1)) $(call grade_limits,$(1)) $(call grade_work,$(1))/signoff_layout.txt
	@$(call signoff_current,$(call grade_report,$(1)),the sign-off of grade $(1) (signoff/$(GRADE_CONFIG_$(1)).toml))
	$(call sdc_check_figures,$(1),$(2),$(3)) && \
	$(call sdc_check_env,$(1),$(2),$(3)) SDC_FILE=$$< SETUP_SLACK=$$$$setup HOLD_SLACK=$$$$hold GRADE_CLOCKS="$$$$clocks" \
	sta -no_init -no_splash -exit $(VIEW_SCRIPTS)/sdc_check.tcl > $$@.log 2>&1 \
	|| { grep '^sdc check' $$@.log || tail -20 $$@.log; exit 1; }
	mv $$@.log $$@
	grep '^sdc check' $$@
endef

$(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),\
  $(eval $(call grade_sdc,$(grade),$(mode)))\
  $(foreach corner,$(VIEW_CORNERS),\
    $(eval $(call corner_template,$(grade),$(mode),$(corner)))\
    $(eval $(call corner_sdc_check,$(grade),$(mode),$(corner))))))

# ============================================================================
# Timing models
# ============================================================================

# The model counts the driving cell of the clock port into every arc, so its
# SDC leaves the port drivers out. The grade table goes beside it, and
# SDC_GRADE picks the grade when a model is written.
$(HANDOFF_WORK)/model_%.sdc: flow/sdc/$(DESIGN)_%.sdc $(GRADE_TABLE) | $(HANDOFF_WORK)
	cp $(GRADE_TABLE) $(HANDOFF_WORK)/
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

# Each model is read back on its own. The functional one must show the lane
# window, the shift one the scan ports against scan_clk.
MODEL_CHECK_func  = WINDOW=$(LANE_WINDOW_NS) LANE_CLOCK=$(LANE_CLOCK) LANE_PORTS="$(LANE_PORTS)"
MODEL_CHECK_shift = SCAN_CLOCK=$(SCAN_CLOCK) SCAN_INPUTS="$(SCAN_INPUTS)" SCAN_OUTPUTS="$(SCAN_OUTPUTS)"

define corner_model_check
$(call grade_work,$(1))/model_check_$(2)_$(3).txt: $(call grade_dir,$(1))/$(DESIGN)_$(1)_$(2)_$(3).lib $(VIEW_SCRIPTS)/model_check.tcl
	MODEL=$$< WRAPPER=$(call grade_work,$(1))/model_check_$(2)_$(3).v LOAD=$(CHECK_LOAD) OUTPUT_PIN='$(OUTPUT_PIN_$(2))' \
	$$(MODEL_CHECK_$(2)) sta -no_init -no_splash -exit $(VIEW_SCRIPTS)/model_check.tcl > $$@.log 2>&1 \
	|| { tail -20 $$@.log; exit 1; }
	mv $$@.log $$@
	cat $$@
endef

# The functional models carry the lane window. The shift models have no lane
# arcs, since shift cuts every path from the lanes.
define corner_lib_view
$(call grade_dir,$(1))/$(DESIGN)_$(1)_func_$(2).lib: $(call grade_work,$(1))/$(DESIGN)_$(1)_func_$(2).raw.lib \
    $(VIEW_SCRIPTS)/lane_window.tcl | $(call grade_dir,$(1))
	tclsh $(VIEW_SCRIPTS)/lane_window.tcl $$< $$@ $(LANE_WINDOW_NS) $(LANE_CLOCK) $(LANE_PORTS) \
	  > $(call grade_work,$(1))/lane_window_$(2).log 2>&1 || { cat $(call grade_work,$(1))/lane_window_$(2).log; exit 1; }
	cat $(call grade_work,$(1))/lane_window_$(2).log

$(call grade_dir,$(1))/$(DESIGN)_$(1)_shift_$(2).lib: $(call grade_work,$(1))/$(DESIGN)_$(1)_shift_$(2).raw.lib | $(call grade_dir,$(1))
	cp $$< $$@
endef

# The fast model must launch its outputs earlier than the typical, and the
# typical earlier than the slow
define clock_to_output
$(call grade_work,$(1))/clock_to_output_$(2).txt: $(foreach corner,$(VIEW_CORNERS),$(call grade_work,$(1))/model_check_$(2)_$(corner).txt)
	for corner in $(VIEW_CORNERS); do \
	  echo "$$$$corner $$$$(awk '/^clock_to_output/ { print $$$$2, $$$$3 }' $(call grade_work,$(1))/model_check_$(2)_$$$$corner.txt)"; \
	done > $$@
	cat $$@
	sort -k3 -g -r $$@ | awk '{ print $$$$1 }' | tr '\n' ' ' | grep -qx '$(VIEW_CORNERS) ' \
	|| { echo "grade $(1) $(2): clock-to-output does not fall from the slow to the fast model"; exit 1; }
endef

$(foreach grade,$(VIEW_GRADES),\
  $(foreach mode,$(VIEW_MODES),\
    $(eval $(call clock_to_output,$(grade),$(mode)))\
    $(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_model_check,$(grade),$(mode),$(corner)))))\
  $(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_lib_view,$(grade),$(corner)))))

# ============================================================================
# Checks on bad inputs
# ============================================================================

# The SDC check must fail on bad copies of the shift SDC at the slow corner,
# on functional SDCs with a crossing bound over the shorter period of its
# clocks or with none, and on the other grade's functional SDC. The shift
# model check must fail on a functional model, and the comparison of the
# runs' parasitics on one net's capacitance changed.
BAD_DIR  := $(call grade_dir,$(BAD_GRADE))
BAD_WORK := $(call grade_work,$(BAD_GRADE))/bad
BAD_OTHER_GRADE := $(firstword $(filter-out $(BAD_GRADE),$(VIEW_GRADES)))

views-bad: $(BAD_DIR)/$(DESIGN)_$(BAD_GRADE)_shift.sdc $(BAD_DIR)/$(DESIGN)_$(BAD_GRADE)_func.sdc \
           $(call grade_dir,$(BAD_OTHER_GRADE))/$(DESIGN)_$(BAD_OTHER_GRADE)_func.sdc \
           $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_ss_100C_1v60.spef \
           $(BAD_DIR)/$(DESIGN)_$(BAD_GRADE)_func_ss_100C_1v60.lib $(HANDOFF_DIR)/$(DESIGN)_physical.v \
           $(call grade_report,$(BAD_GRADE)) $(call grade_limits,$(BAD_GRADE))
	$(call sdc_check_figures,$(BAD_GRADE),shift,ss_100C_1v60) && \
	$(call sdc_check_env,$(BAD_GRADE),shift,ss_100C_1v60) SDC_FILE=$(BAD_DIR)/$(DESIGN)_$(BAD_GRADE)_shift.sdc \
	SETUP_SLACK=$$setup HOLD_SLACK=$$hold GRADE_CLOCKS="$$clocks" \
	WORK_DIR=$(BAD_WORK)/shift CHECK_SCRIPT=$(VIEW_SCRIPTS)/sdc_check.tcl tests/views/bad_sdc.sh
	$(call sdc_check_figures,$(BAD_GRADE),func,ss_100C_1v60) && \
	$(call sdc_check_env,$(BAD_GRADE),func,ss_100C_1v60) SDC_FILE=$(BAD_DIR)/$(DESIGN)_$(BAD_GRADE)_func.sdc \
	SETUP_SLACK=$$setup HOLD_SLACK=$$hold GRADE_CLOCKS="$$clocks" CROSSING_BOUND=$(BAD_CROSSING) \
	OTHER_SDC=$(call grade_dir,$(BAD_OTHER_GRADE))/$(DESIGN)_$(BAD_OTHER_GRADE)_func.sdc \
	WORK_DIR=$(BAD_WORK)/func CHECK_SCRIPT=$(VIEW_SCRIPTS)/sdc_check.tcl tests/views/bad_grade.sh
	MODEL=$(BAD_DIR)/$(DESIGN)_$(BAD_GRADE)_func_ss_100C_1v60.lib WORK_DIR=$(BAD_WORK)/model \
	CHECK_SCRIPT=$(VIEW_SCRIPTS)/model_check.tcl tests/views/bad_model.sh
	mkdir -p $(HANDOFF_WORK)/bad
	awk '!dropped && /__decap_/ { dropped = 1; next } { print }' $(HANDOFF_DIR)/$(DESIGN)_physical.v > $(HANDOFF_WORK)/bad/physical.v
	if python3 $(VIEW_SCRIPTS)/netlist_cells.py $(DEF) $(HANDOFF_WORK)/bad/physical.v > $(HANDOFF_WORK)/bad/physical.log; then \
	  echo "bad physical netlist: the check passed a netlist without one decap cell"; exit 1; \
	fi
	echo "bad physical netlist: failed as expected: $$(grep FAIL $(HANDOFF_WORK)/bad/physical.log | head -1)"
	sed '0,/^\*D_NET/ s/^\(\*D_NET [^ ]*\) .*/\1 9.99/' $(HANDOFF_DIR)/$(DESIGN)_ss_100C_1v60.spef > $(HANDOFF_WORK)/bad/ss.spef
	if ( $(call same_spef,$(HANDOFF_WORK)/bad/ss.spef,$(HANDOFF_DIR)/$(DESIGN)_ss_100C_1v60.spef) ) > $(HANDOFF_WORK)/bad/spef.log; then \
	  echo "bad parasitics: the comparison passed a changed extraction"; exit 1; \
	fi
	echo "bad parasitics: failed as expected: $$(cat $(HANDOFF_WORK)/bad/spef.log)"
	rm $(HANDOFF_WORK)/bad/ss.spef
