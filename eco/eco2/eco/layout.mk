# ============================================================================
# layout.mk : metal-only layout of ECO 2
# ============================================================================

ECO2_SYNTH_DIR      := $(ECO2_DIR)/synth
ECO2_NETLIST        := $(ECO2_SYNTH_DIR)/$(DESIGN).v
ECO2_RTL_FILES      := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_START          := $(ECO2_DIR)/start
ECO2_LAYOUT         := $(ECO2_DIR)/layout
ECO2_EDITED         := $(ECO2_LAYOUT)/edited.odb
ECO2_ROUTED         := $(ECO2_LAYOUT)/routed_nets.def
ECO2_VARIANT        := eco2
ECO2_WORK_HOME      := $(ECO2_DIR)/flow
ECO2_RESULTS        := $(ECO2_WORK_HOME)/results/sky130hd/$(DESIGN)/$(ECO2_VARIANT)
ECO2_SPARE_LIST     := eco/spare_cells.tsv

# Cells and straps of the change
ECO2_VALID          := u_core.u_normalizer.result_valid*
ECO2_ZERO           := u_core.u_normalizer.zero_power*
ECO2_STRAPS         := u_cfg.u_revision.g_bit\[0\].u_tie:HI:LO u_cfg.u_revision.g_bit\[1\].u_tie:LO:HI
ECO2_SPARE_PREFIX   := spare_
ECO2_REVISION_CELLS := u_cfg.u_revision.g_bit*.u_tie

# The new wires stay on met1 to met3, so that via3, met4, via4 and met5 and
# the fill of met4 stay as the release has them.
ECO2_ROUTE_LAYERS   := met1 met2 met3
ECO2_FILL_LAYERS    := met1 met2 met3

# The stock flow on a variant of its own, for the stream
ECO2_FLOW = $(FLOW) WORK_HOME=$(abspath $(ECO2_WORK_HOME)) FLOW_VARIANT=$(ECO2_VARIANT)

.PHONY: eco2-synth eco2-layout eco2-gds eco2-def eco2-spares

eco2-synth: $(ECO2_NETLIST)

# ----------------------------------------------------------------------------
# Start of the ECO
# ----------------------------------------------------------------------------
# Release 2.1's final routed database, its stream and its chain order. Copying
# never starts a stage of the release: make gds builds it.
ECO2_START_FILES := $(addprefix $(ECO2_START)/,6_final.odb 6_final.gds scan_chains.tsv)

$(ECO2_START_FILES): $(ECO2_START)/%: $(wildcard $(RESULTS)/6_final.odb)
	@test -f $(RESULTS)/$* || { echo "$(RESULTS)/$* is missing: make gds builds release 2.1"; exit 1; }
	mkdir -p $(ECO2_START)
	cp $(RESULTS)/$* $@

# ----------------------------------------------------------------------------
# Edit, route and splice
# ----------------------------------------------------------------------------
# The edit and the routing of the touched nets are in tools/eco2.mk. The new
# wiring of those nets replaces their entries in the edited DEF, and the fill
# of the changed layers is taken off.
$(ECO2_LAYOUT)/spliced.def: $(ECO2_ROUTED) flow/scripts/eco2/splice.py
	python3 flow/scripts/eco2/splice.py $(ECO2_LAYOUT)/edited.def $(ECO2_ROUTED) $(ECO2_LAYOUT)/touched_nets.txt \
	  $$(echo $(ECO2_FILL_LAYERS) | tr " " ,) $@.new
	mv $@.new $@


# The release's fill rules, for the changed layers alone
$(ECO2_LAYOUT)/fill.json: $(FILL_RULES)
	mkdir -p $(ECO2_LAYOUT)
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); keep = sys.argv[3].split(); \
	            rules["layers"] = {name: rule for name, rule in rules["layers"].items() if name in keep}; \
	            assert sorted(rules["layers"]) == sorted(keep), "fill rules lack a layer"; \
	            json.dump(rules, open(sys.argv[2], "w"), indent=2)' $< $@ "$(ECO2_FILL_LAYERS)"

eco2-layout: $(ECO2_RESULTS)/6_final.def $(ECO2_RESULTS)/scan_chains.tsv eco2-spares

# The chains keep the release's order
$(ECO2_RESULTS)/scan_chains.tsv: $(ECO2_START)/scan_chains.tsv
	mkdir -p $(ECO2_RESULTS)
	cp $< $@

# The spare cells that the script used, with the net on each pin, must be
# those of the committed list
eco2-spares: $(ECO2_RESULTS)/6_final.def
	diff $(ECO2_SPARE_LIST) $(ECO2_LAYOUT)/spare_cells.tsv \
	|| { echo "eco2-spares: the ECO used other spare cells than $(ECO2_SPARE_LIST) lists"; exit 1; }
	echo "eco2-spares: $$(grep -cv '^#' $(ECO2_SPARE_LIST)) pins as $(ECO2_SPARE_LIST) lists"

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------
eco2-gds: $(ECO2_RESULTS)/6_final.gds
eco2-def: $(ECO2_RESULTS)/6_final.def

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_final.def $(STREAM_TECH) flow/scripts/pin_shapes.py
	mkdir -p $(foreach folder,logs objects reports,$(ECO2_WORK_HOME)/$(folder)/sky130hd/$(DESIGN)/$(ECO2_VARIANT))
	$(ECO2_FLOW) do-gds
	klayout -zz -rd input=$(ECO2_RESULTS)/6_1_merged.gds -rd output=$@ -r flow/scripts/pin_shapes.py \
	  > $(ECO2_DIR)/pin_shapes.log 2>&1 || { tail -20 $(ECO2_DIR)/pin_shapes.log; exit 1; }
	cat $(ECO2_DIR)/pin_shapes.log

include tools/eco2.mk

# ----------------------------------------------------------------------------
# Masks and checks of the ECO layout
# ----------------------------------------------------------------------------
# The layers that differ between the two GDS files are the masks that the
# change needs. strmxor exits 1 where the files differ, and above 1 where it
# could not compare them.
ECO2_MASKS := $(ECO2_DIR)/masks

.PHONY: eco2-masks eco2-masks-bad eco2-floorplan-bad

eco2-masks: $(ECO2_MASKS)/xor.log
	python3 flow/scripts/eco2/masks.py $< $(ECO2_MASKS)/masks.rst

$(ECO2_MASKS)/xor.log: $(ECO2_START)/6_final.gds $(ECO2_RESULTS)/6_final.gds
	mkdir -p $(ECO2_MASKS)
	status=0; strmxor -u -n $(NUM_CORES) -l $^ $(ECO2_MASKS)/xor.gds > $@.new 2>&1 || status=$$?; \
	test $$status -le 1 || { tail -20 $@.new; echo "eco2-masks: the XOR did not run (exit $$status)"; exit 1; }
	mv $@.new $@

# The same summary with a li1 difference must fail
eco2-masks-bad: $(ECO2_MASKS)/xor.log
	mkdir -p $(ECO2_MASKS)/bad
	sed '0,/^  [0-9]*\/[0-9]* /s//  67\/20 /' $(ECO2_MASKS)/xor.log > $(ECO2_MASKS)/bad/xor.log
	grep -q '^  67/20 ' $(ECO2_MASKS)/bad/xor.log || { echo "eco2-masks-bad: no li1 line planted"; exit 1; }
	if python3 flow/scripts/eco2/masks.py $(ECO2_MASKS)/bad/xor.log $(ECO2_MASKS)/bad/masks.rst; then \
	  echo "eco2-masks-bad: a li1 difference passed"; exit 1; \
	else echo "eco2-masks-bad: a li1 difference failed, as it must"; fi

# One more spare input cut from its tie net must fail the floorplan check,
# which accepts the listed pins alone
eco2-floorplan-bad: $(ECO2_RESULTS)/6_final.def
	mkdir -p $(ECO2_DIR)/bad
	python3 tests/eco2/def_edit.py cut $< $(ECO2_DIR)/bad/cut_spare.def spare_g111_nand0 A
	if $(MAKE) --no-print-directory utilization DEF=$(ECO2_DIR)/bad/cut_spare.def SPARE_USED=$(ECO2_SPARE_LIST) \
	     > $(ECO2_DIR)/bad/cut_spare.log 2>&1; then \
	  echo "eco2-floorplan-bad: a spare input off its tie net passed"; exit 1; fi
	grep -q 'FAIL spares: spare_g111_nand0/A is on no net, expected spare_g111_lo' $(ECO2_DIR)/bad/cut_spare.log \
	|| { grep FAIL $(ECO2_DIR)/bad/cut_spare.log; echo "eco2-floorplan-bad: failed for another reason"; exit 1; }
	echo "eco2-floorplan-bad: the cut spare input failed, as it must"

# ----------------------------------------------------------------------------
# Picture of the changed region
# ----------------------------------------------------------------------------
# Drawn from the ECO DEF as it stands, so that a picture never starts the
# flow, and cut to 64 colours for the run record.
ECO2_PICTURE := $(ECO2_DIR)/eco2_region.png
ECO2_PICTURE_NETS := _1089_ _1091_ eco2_valid_n eco2_offered eco2_offered_buf

.PHONY: eco2-picture

eco2-picture: flow/scripts/eco2/picture.tcl
	@test -f $(ECO2_RESULTS)/6_final.def || { echo "eco2-picture: no ECO layout, make eco2-layout first"; exit 1; }
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" DEF=$(ECO2_RESULTS)/6_final.def \
	SPARE_LIST=$(ECO2_SPARE_LIST) NETS="$(ECO2_PICTURE_NETS)" PICTURE=$(ECO2_PICTURE) \
	openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/scripts/eco2/picture.tcl \
	  > $(ECO2_DIR)/picture.log 2>&1 || { tail -20 $(ECO2_DIR)/picture.log; exit 1; }
	grep '^eco2_picture:' $(ECO2_DIR)/picture.log
	magick $(ECO2_PICTURE) -colors 64 PNG8:$(ECO2_PICTURE)

# ----------------------------------------------------------------------------
# Paths of the change, before and after
# ----------------------------------------------------------------------------
# Every path from and to the valid and zero-power registers, on each sign-off
# run's layout and parasitics, and the slew at the cells of the change. The
# estimate times the edited database before routing, with wires from the
# placement.
ECO2_PATHS      := $(ECO2_DIR)/paths
ECO2_PATH_CELLS := spare_g111_inv0 spare_g111_nor0 spare_g111_buf $(ECO2_VALID) $(ECO2_ZERO)
ECO2_CORNERS    := ss_100C_1v60 ff_n40C_1v95

.PHONY: eco2-paths eco2-estimate

eco2-paths: $(SRAM_LIB)
	mkdir -p $(ECO2_PATHS)
	@for run in release:$(SIGNOFF_OUT) eco:$(ECO2_SIGNOFF_OUT); do \
	  layout=$${run%%:*}; folder=$${run#*:}; \
	  for mode in func shift; do \
	    for corner in $(ECO2_CORNERS); do \
	      cells="$(ECO2_PATH_CELLS)"; test $$layout = eco || cells="$(lastword $(ECO2_PATH_CELLS))"; \
	      LIBS="$(call corner_lib,$$corner) $(SRAM_LIB)" ODB=$$folder/layout/final.odb \
	      SPEF=$$folder/parasitics/$$corner.spef SDC=flow/sdc/$(DESIGN)_$$mode.sdc SDC_SCAN_FREE=0 \
	      MODE=$$mode CORNER=$${corner%%_*} REGISTERS='$(ECO2_VALID) $(ECO2_ZERO)' CELLS="$$cells" \
	      openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/scripts/eco2/paths.tcl \
	        > $(ECO2_PATHS)/$${layout}_$${mode}_$$corner.log 2>&1 \
	      || { tail -5 $(ECO2_PATHS)/$${layout}_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	  done; \
	done
	python3 flow/scripts/eco2/path_summary.py $(ECO2_PATHS)/*.log | tee $(ECO2_PATHS)/summary.txt

eco2-estimate: $(ECO2_EDITED) $(SRAM_LIB)
	mkdir -p $(ECO2_PATHS)
	@for corner in $(ECO2_CORNERS); do \
	  LIBS="$(call corner_lib,$$corner) $(SRAM_LIB)" LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
	  DEF=$(ECO2_LAYOUT)/edited.def SDC=$(FLOW_SDC) SDC_SCAN_FREE=0 CORNER=$${corner%%_*} \
	  RC_FILE=$(PLATFORM_DIR)/setRC.tcl CELLS="$(wordlist 1,3,$(ECO2_PATH_CELLS))" \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/scripts/eco2/estimate.tcl \
	    > $(ECO2_PATHS)/estimate_$$corner.log 2>&1 || { tail -5 $(ECO2_PATHS)/estimate_$$corner.log; exit 1; }; \
	  grep '^eco2_estimate' $(ECO2_PATHS)/estimate_$$corner.log; \
	done
