# ============================================================================
# picture.mk : layout pictures of ECO 1
# ============================================================================

ECO1_BLOCK_PICTURE  := $(ECO1_DIR)/eco1_block.png
ECO1_REGION_PICTURE := $(ECO1_DIR)/eco1_region.png

.PHONY: eco1-picture

# The pictures are drawn from the DEFs as they stand. The DEFs are not
# prerequisites, so that a picture never starts the release or the ECO flow.
# Each picture is cut to 64 colours, which keeps it small enough for a run
# record.
eco1-picture: flow/scripts/eco1/picture.tcl
	@for file in $(RESULTS)/6_final.def $(ECO1_RESULTS)/6_final.def $(SRAM_LEF); do \
	  test -f $$file || { echo "eco1-picture: $$file is missing"; exit 1; }; \
	done
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
	DEF=$(ECO1_RESULTS)/6_final.def START_DEF=$(RESULTS)/6_final.def \
	BLOCK_PICTURE=$(ECO1_BLOCK_PICTURE) REGION_PICTURE=$(ECO1_REGION_PICTURE) \
	openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/scripts/eco1/picture.tcl \
	  > $(ECO1_DIR)/picture.log 2>&1 || { tail -20 $(ECO1_DIR)/picture.log; exit 1; }
	grep '^eco1_picture:' $(ECO1_DIR)/picture.log
	for picture in $(ECO1_BLOCK_PICTURE) $(ECO1_REGION_PICTURE); do \
	  magick $$picture -colors 64 PNG8:$$picture || exit 1; \
	done
