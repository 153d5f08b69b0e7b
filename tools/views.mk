# ============================================================================
# views.mk : router steps of the hand-off views
# ============================================================================

# ============================================================================
# Abstract
# ============================================================================

$(HANDOFF_DIR)/$(DESIGN).lef: $(FINAL_GDS) $(VIEW_SCRIPTS)/abstract.tcl | $(HANDOFF_DIR) $(HANDOFF_WORK)
	DATABASE=$(FINAL_DB) RAW_LEF=$(HANDOFF_WORK)/abstract_raw.lef LEF=$@ \
	$(LAYOUT) -exit -no_init $(VIEW_SCRIPTS)/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	|| { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	grep '^abstract:' $(HANDOFF_WORK)/abstract.log

# ============================================================================
# Timing models
# ============================================================================

# Each mode and corner is written in a session of its own, with that
# corner's cells and parasitics alone, because with several corners loaded
# every model takes the slow clock-to-output.
define corner_model
$(HANDOFF_WORK)/$(DESIGN)_$(1)_$(2).raw.lib: $(FINAL_GDS) $(HANDOFF_DIR)/$(DESIGN)_$(2).spef $(SRAM_LIB) \
                                             $(HANDOFF_WORK)/model_$(1).sdc $(VIEW_SCRIPTS)/timing_model.tcl
	DATABASE=$(FINAL_DB) LIB_FILES="$(call corner_lib,$(2)) $(SRAM_LIB)" \
	SDC_FILE=$(HANDOFF_WORK)/model_$(1).sdc SDC_SCAN_FREE=0 SPEF_FILE=$(HANDOFF_DIR)/$(DESIGN)_$(2).spef \
	DESIGN=$(DESIGN) LIBRARY=$(DESIGN)_$(1)_$(2) MODEL=$$@ \
	$(LAYOUT) -exit -no_init $(VIEW_SCRIPTS)/timing_model.tcl > $(HANDOFF_WORK)/model_$(1)_$(2).log 2>&1 \
	|| { tail -20 $(HANDOFF_WORK)/model_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_model,$(mode),$(corner)))))
