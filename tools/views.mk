# ============================================================================
# views.mk : router steps of the hand-off views
# ============================================================================

# ============================================================================
# Abstract
# ============================================================================

$(HANDOFF_DIR)/$(DESIGN).lef: $(FINAL_DB) $(VIEW_SCRIPTS)/abstract.tcl | $(HANDOFF_DIR) $(HANDOFF_WORK)
	DATABASE=$(FINAL_DB) RAW_LEF=$(HANDOFF_WORK)/abstract_raw.lef LEF=$@ \
	$(LAYOUT) -exit -no_init $(VIEW_SCRIPTS)/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	|| { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	grep '^abstract:' $(HANDOFF_WORK)/abstract.log

# ============================================================================
# Timing models
# ============================================================================

# Each grade, mode and corner is written in a session of its own, with that
# corner's cells and parasitics alone, because with several corners loaded
# every model takes the slow clock-to-output.
define corner_model
$(call grade_work,$(1))/$(DESIGN)_$(1)_$(2)_$(3).raw.lib: $(FINAL_DB) $(HANDOFF_DIR)/$(DESIGN)_$(3).spef $(SRAM_LIB) \
    $(HANDOFF_WORK)/model_$(2).sdc $(VIEW_SCRIPTS)/timing_model.tcl | $(call grade_work,$(1))
	SDC_GRADE=$(1) DATABASE=$(FINAL_DB) LIB_FILES="$(call corner_lib,$(3)) $(SRAM_LIB)" \
	SDC_FILE=$(HANDOFF_WORK)/model_$(2).sdc SDC_SCAN_FREE=0 SPEF_FILE=$(HANDOFF_DIR)/$(DESIGN)_$(3).spef \
	DESIGN=$(DESIGN) LIBRARY=$(DESIGN)_$(1)_$(2)_$(3) MODEL=$$@ \
	$(LAYOUT) -exit -no_init $(VIEW_SCRIPTS)/timing_model.tcl > $(call grade_work,$(1))/model_$(2)_$(3).log 2>&1 \
	|| { tail -20 $(call grade_work,$(1))/model_$(2)_$(3).log; exit 1; }
endef
$(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call corner_model,$(grade),$(mode),$(corner))))))
