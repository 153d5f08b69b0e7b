# ============================================================================
# views.mk : hand-off views and tables of ECO 2
# ============================================================================

ECO2_HANDOFF_DIR  := $(VIEWS_DIR)/handoff_eco2
ECO2_HANDOFF_WORK := $(VIEWS_DIR)/handoff_eco2_work
ECO2_TABLES       := $(ECO2_DIR)/tables
ECO2_PIN_TABLE    := $(ECO2_HANDOFF_DIR)/pin_order.rst
ECO2_CHAIN_TABLE  := $(ECO2_HANDOFF_DIR)/scan_chains.rst
ECO2_PIN_CHECK    := $(ECO2_HANDOFF_WORK)/pin_order_check.txt

HANDOFF_EXTRA += views-eco2

.PHONY: views-eco2 pin-table-eco2

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
ECO2_TABLES_VARS = FINAL_DEF=$(ECO2_RESULTS)/6_final.def CHAIN_FILE=$(ECO2_RESULTS)/scan_chains.tsv \
                   TABLES_WORK=$(ECO2_TABLES) PIN_TABLE=$(ECO2_PIN_TABLE) CHAIN_TABLE=$(ECO2_CHAIN_TABLE)

pin-table-eco2: $(ECO2_RESULTS)/6_final.def
	$(MAKE) --no-print-directory $(ECO2_PIN_CHECK) $(ECO2_TABLES_VARS)

# A metal-only change moves no pin, so its table must equal the committed one
$(ECO2_PIN_CHECK): $(ECO2_PIN_TABLE) $(PIN_DOC)
	rm -f $@
	mkdir -p $(dir $@)
	diff $(PIN_DOC) $(ECO2_PIN_TABLE) > $@.diff \
	|| { head -20 $@.diff; echo "pin table: $(ECO2_PIN_TABLE) differs from $(PIN_DOC)"; exit 1; }
	echo "pin table: $(ECO2_PIN_TABLE) equals $(PIN_DOC)" | tee $@
	rm $@.diff

# ----------------------------------------------------------------------------
# Hand-off views of revision 2
# ----------------------------------------------------------------------------
# The release's view rules and checks on the ECO layout and its sign-off run,
# into a folder of their own. The ECO's list of added views replaces the
# release's, which also keeps this target out of its own list.
ECO2_VIEWS_VARS = $(ECO2_TABLES_VARS) HANDOFF_DIR=$(ECO2_HANDOFF_DIR) HANDOFF_WORK=$(ECO2_HANDOFF_WORK) \
                  DEF=$(ECO2_RESULTS)/6_final.def FINAL_GDS=$(ECO2_RESULTS)/6_final.gds \
                  FINAL_DB=$(ECO2_RESULTS)/6_final.odb SIGNOFF_DIR=$(ECO2_SIGNOFF_OUT) \
                  HANDOFF_EXTRA="$(ECO2_PIN_CHECK) $(ECO2_CHAIN_TABLE)"

views-eco2:
	$(MAKE) --no-print-directory views $(ECO2_VIEWS_VARS)
