# ============================================================================
# Makefile : synthesis, layout and sign-off of Carnlough-TRK
# ============================================================================

DESIGN    := carnlough_trk
BUILD_DIR ?= build

# Thread count of every stage whose result depends on it (synthesis, the
# layout stages, detailed routing among them). A value given on the command
# line is ignored, so that every rebuild repeats the recorded layout.
override NUM_CORES := 4
# Speed grade at which synthesis and layout close, from the layout settings.
# The project's own checks take GRADE (75 or 80) on the command line, by
# default the layout's; both SDC files read it as SDC_GRADE. make views
# builds both grades' views whatever GRADE is.
FLOW_GRADE := $(shell sed -n 's/^export SDC_GRADE *= *//p' flow/config.mk)
GRADE      ?= $(FLOW_GRADE)
export SDC_GRADE := $(GRADE)
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

export TMPDIR := /tmp

.DELETE_ON_ERROR:
.PHONY: all synth floorplan global_place place cts global_route eco route gds def picture signoff clean

all: gds

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
# From design.json where it exists, its keys given as a path
ifneq ($(wildcard design.json),)
DESIGN_FIELD  = python3 -c 'import functools, json, sys; \
                  value = functools.reduce(lambda part, key: part[key], sys.argv[1:], json.load(open("design.json"))); \
                  print(" ".join(value or []))'
RTL_FILES    ?= $(shell $(DESIGN_FIELD) files)
RTL_INCLUDES ?= $(shell $(DESIGN_FIELD) inc)
FLOW_SDC     ?= $(firstword $(shell $(DESIGN_FIELD) flow sdc))
endif
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/trk_pkg.sv $(filter-out rtl/trk_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
ifeq ($(strip $(FLOW_SDC)),)
FLOW_SDC := flow/sdc/$(DESIGN).sdc
endif
SDC_READ_DIR := /opt/signoff
GRADE_TABLE  := flow/sdc/carnlough_trk_grade.tcl

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
KIT_DIR      := $(PDK_ROOT)/sky130A/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SRAM         := sky130_sram_1kbyte_1rw1r_8x1024_8
SLOW_LIB     := $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef

DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

# ----------------------------------------------------------------------------
# Build folders
# ----------------------------------------------------------------------------
SYNTH_DIR := $(BUILD_DIR)/synth
VIEWS_DIR := $(BUILD_DIR)/views
RESULTS   := $(BUILD_DIR)/flow/results/sky130hd/$(DESIGN)/base
NETLIST   := $(SYNTH_DIR)/$(DESIGN).v
DEF       := $(BUILD_DIR)/$(DESIGN).def
PICTURE   := $(BUILD_DIR)/$(DESIGN).png


$(SYNTH_DIR) $(VIEWS_DIR) $(RESULTS):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Run-time views
# ----------------------------------------------------------------------------
SRAM_LIB     := $(VIEWS_DIR)/$(SRAM).lib
SRAM_LEF     := $(VIEWS_DIR)/$(SRAM).lef
FILL_RULES   := $(VIEWS_DIR)/fill.json
STREAM_TECH  := $(VIEWS_DIR)/sky130hd.lyt

# The kit's view limits slew on the address and mask pins to 0.04 ns, which
# no cell meets. The copy drops it, and the SDC sets the limit on those pins.
$(SRAM_LIB): $(KIT_DIR)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib | $(VIEWS_DIR)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# The kit's LEF has no antenna figures, so the router would not protect the
# SRAM inputs. The copy gives each input a gate area.
$(SRAM_LEF): $(KIT_DIR)/sky130_sram_macros/lef/$(SRAM).lef | $(VIEWS_DIR)
	sed '/DIRECTION INPUT/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# The chip's supply straps cross the block on met5, so the fill rules keep
# met1 to met4 only.
$(FILL_RULES): $(PLATFORM_DIR)/fill.json | $(VIEWS_DIR)
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); del rules["layers"]["met5"]; \
	            json.dump(rules, open(sys.argv[2], "w"), indent=2)' $< $@

# The platform's stream map knows no fill layers, and the stream then takes
# made-up numbers (met1 fill on 5/28). The copy maps fill onto the kit's
# fill layers, and leaves out the placement blockages, which would land on a
# layer (14/0) that the kit does not have.
$(STREAM_TECH): $(PLATFORM_DIR)/sky130hd.lyt | $(VIEWS_DIR)
	sed -e "s|layer_map('|layer_map('met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'|" \
	    -e "s|<produce-placement-blockages>true<|<produce-placement-blockages>false<|" $< > $@
	grep -q "met4.FILL : 51/28" $@
	grep -q "<produce-placement-blockages>false<" $@

SYNTH_LIBS := $(SLOW_LIB) $(SRAM_LIB)
SYNTH_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)

# ----------------------------------------------------------------------------
# Synthesis and layout stages
# ----------------------------------------------------------------------------
include tools/flow.mk
include tools/eqcheck.mk
include tools/sim.mk
include tables.mk
include flow/scripts/views/views.mk
include tools/views.mk

FLOORPLAN_SCRIPTS := $(addprefix flow/scripts/,floorplan.tcl scan_insert.tcl macros.tcl pins.tcl tapcell.tcl pdn.tcl)
PLACE_SCRIPTS     := $(addprefix flow/scripts/,place.tcl scan_stitch.tcl release_regions.tcl)
CTS_SCRIPTS       := $(addprefix flow/scripts/,padding.tcl clock_cells.tcl cts.tcl cts_balance.tcl cts_repair.tcl)
ROUTE_SCRIPTS     := $(addprefix flow/scripts/,padding.tcl global_route.tcl antennas.tcl)

synth: $(NETLIST)

$(RESULTS)/1_2_yosys.v: $(NETLIST) | $(RESULTS)
	cp -p $< $@

# The SDC sources the grade table beside it, so the table goes with it
$(RESULTS)/1_2_yosys.sdc: $(FLOW_SDC) $(GRADE_TABLE) | $(RESULTS)
	cp -p $(GRADE_TABLE) $(RESULTS)/
	cp -p $< $@

floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(SRAM_LIB) $(SRAM_LEF) $(FLOORPLAN_SCRIPTS)
	$(FLOW) do-1_synth do-floorplan

global_place: $(RESULTS)/3_3_place_gp.odb
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb flow/scripts/padding.tcl
	$(FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# The tree step reads the SDC again itself, once the tree stands
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_SCRIPTS) $(FLOW_SDC) $(GRADE_TABLE)
	$(FLOW) do-cts

global_route: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(ROUTE_SCRIPTS)
	$(FLOW) do-5_1_grt

# Detailed routing, filler cells
$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb flow/scripts/route_gate.tcl
	$(FLOW) do-5_2_route do-5_3_fillcell

# Repair on the routed and extracted layout. Its database becomes the routed
# result that the finishing stages read.
ECO_DIR := $(BUILD_DIR)/flow/objects/sky130hd/$(DESIGN)/base/eco

eco: $(RESULTS)/5_4_eco.odb
$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb flow/scripts/eco.tcl flow/config.mk
	$(FLOW) run RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_INPUT=$(abspath $<) ECO_OUTPUT=$(abspath $@) ECO_DIR=$(abspath $(ECO_DIR)) > $(ECO_DIR).log 2>&1 \
	  || { tail -30 $(ECO_DIR).log; exit 1; }
	grep '^eco: summary:' $(ECO_DIR).log || { tail -30 $(ECO_DIR).log; exit 1; }

route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(RESULTS)/5_4_eco.odb
	cp $< $@
	$(FLOW) do-5_route.sdc

# Metal fill, final database and DEF, stream
# The stream's pin shapes are drawn on the metal datatype too, so that the
# chip's wires that end on them connect.
gds: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(FILL_RULES) $(STREAM_TECH) flow/scripts/pin_shapes.py
	$(FLOW) do-finish
	$(FLOW) do-gds
	klayout -zz -rd input=$(RESULTS)/6_1_merged.gds -rd output=$@ -r flow/scripts/pin_shapes.py \
	  > $(BUILD_DIR)/pin_shapes.log 2>&1 || { tail -20 $(BUILD_DIR)/pin_shapes.log; exit 1; }
	cat $(BUILD_DIR)/pin_shapes.log

# ----------------------------------------------------------------------------
# Views of the layout
# ----------------------------------------------------------------------------
# The DEF is written afresh on each call, from the stage whose database was
# written last.
STAGE_DBS := $(foreach stage,6_final 5_route 5_4_eco 4_cts 3_place 3_3_place_gp 2_floorplan,$(RESULTS)/$(stage).odb)

def:
	@latest=$$(ls -t $(STAGE_DBS) 2>/dev/null | head -1); \
	test -n "$$latest" || { echo "No layout database in $(RESULTS): run make floorplan first"; exit 1; }; \
	echo "DEF of $$latest"; \
	$(call write_def,$$latest,$(DEF))

picture: def
	$(MAKE) --no-print-directory $(PICTURE)

# The picture is drawn by OpenROAD's own viewer, from the DEF.
$(PICTURE): $(DEF) flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" DEF=$< PICTURE=$@ \
	openroad -exit -no_init -no_splash flow/scripts/picture.tcl > $(BUILD_DIR)/picture.log 2>&1 \
	|| { tail -20 $(BUILD_DIR)/picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------
clean:
	rm -rf $(SYNTH_DIR) $(VIEWS_DIR) $(BUILD_DIR)/flow $(DEF) $(PICTURE) $(BUILD_DIR)/*.log

include tests/grade/grade.mk
include signoff.mk
include ci.mk
