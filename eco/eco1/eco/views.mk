# ============================================================================
# views.mk : hand-off views and tables of ECO 1
# ============================================================================

ECO1_HANDOFF_DIR  := $(VIEWS_DIR)/handoff_eco1
ECO1_HANDOFF_WORK := $(VIEWS_DIR)/handoff_eco1_work
ECO1_PIN_TABLE    := $(ECO1_HANDOFF_DIR)/pin_order.rst
ECO1_CHAIN_TABLE  := $(ECO1_HANDOFF_DIR)/scan_chains.rst
ECO1_PIN_CHECK    := $(ECO1_HANDOFF_WORK)/pin_order_check.txt

HANDOFF_EXTRA += views-eco1

.PHONY: views-eco1 pin-table-eco1

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
# The release's table rules on the ECO layout
ECO1_TABLES_VARS = FINAL_DEF=$(ECO1_RESULTS)/6_final.def CHAIN_FILE=$(ECO1_RESULTS)/scan_chains.tsv \
                   TABLES_WORK=$(ECO1_TABLES) PIN_TABLE=$(ECO1_PIN_TABLE) CHAIN_TABLE=$(ECO1_CHAIN_TABLE)

pin-table-eco1: $(ECO1_RESULTS)/6_final.def
	$(MAKE) --no-print-directory $(ECO1_PIN_CHECK) $(ECO1_TABLES_VARS)

# ECO 1 moves no pin, so its table must equal the release's committed one
$(ECO1_PIN_CHECK): $(ECO1_PIN_TABLE) $(PIN_DOC)
	rm -f $@
	mkdir -p $(dir $@)
	diff $(PIN_DOC) $(ECO1_PIN_TABLE) > $@.diff \
	|| { head -20 $@.diff; echo "pin table: $(ECO1_PIN_TABLE) differs from $(PIN_DOC)"; exit 1; }
	echo "pin table: $(ECO1_PIN_TABLE) equals $(PIN_DOC)" | tee $@
	rm $@.diff

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The release's view rules and checks on the ECO layout and the ECO sign-off
# run, into a folder of their own. The ECO's list of added views replaces the
# release's, which also keeps this target out of its own list.
ECO1_VIEWS_VARS = $(ECO1_TABLES_VARS) HANDOFF_DIR=$(ECO1_HANDOFF_DIR) HANDOFF_WORK=$(ECO1_HANDOFF_WORK) \
                  FINAL_GDS=$(ECO1_RESULTS)/6_final.gds FINAL_DB=$(ECO1_RESULTS)/6_final.odb \
                  SIGNOFF_DIR=$(ECO1_SIGNOFF_OUT) HANDOFF_EXTRA="$(ECO1_PIN_CHECK) $(ECO1_CHAIN_TABLE)"

views-eco1:
	$(MAKE) --no-print-directory views $(ECO1_VIEWS_VARS)
