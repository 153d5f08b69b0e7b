# ============================================================================
# config.mk : layout settings of carnlough_trk
# ============================================================================

FLOW_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(abspath $(FLOW_DIR)/../build)
FLOW_SDC  ?= $(FLOW_DIR)/sdc/carnlough_trk_func.sdc
KIT_DIR    = $(PDK_ROOT)/sky130A/libs.ref
SRAM       = sky130_sram_1kbyte_1rw1r_8x1024_8

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM            = sky130hd
export DESIGN_NAME         = carnlough_trk
export DESIGN_NICKNAME     = carnlough_trk
export WORK_HOME           = $(BUILD_DIR)/flow
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/carnlough_trk.v
export SDC_FILE            = $(FLOW_SDC)

# The stock scripts drop SDC_FILE after synthesis, so hooks that read the SDC
# again, as after the clock tree, take it from here
export FLOW_SDC

# The layout closes at the 80 MHz speed grade, and the specification's grade
# (75 MHz) is signed off on the same layout. The SDC takes its periods from
# the grade.
export SDC_GRADE = 80

# The functional SDC leaves scan_mode and scan_en free and adds scan_clk, so
# that every repair covers the shift paths too
export SDC_SCAN_FREE = 1

# SRAM views, the Liberty and LEF as run-time copies made by the top make file
export ADDITIONAL_LEFS = $(BUILD_DIR)/views/$(SRAM).lef
export ADDITIONAL_LIBS = $(BUILD_DIR)/views/$(SRAM).lib
export ADDITIONAL_GDS  = $(KIT_DIR)/sky130_sram_macros/gds/$(SRAM).gds

# Sign-off corners, ss 100C 1.60 V and ff -40C 1.95 V
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline of the RTL freeze, derived in the specification's floorplan section.
# The core stands on the site grid with a 10 um margin.
export DIE_AREA  = 0 0 2927.900 1463.950
export CORE_AREA = 10.120 10.880 2917.780 1452.480

export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/scripts/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scripts/scan_insert.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/scripts/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/pins.tcl
export PDN_TCL              = $(FLOW_DIR)/scripts/pdn.tcl

# Halo around each SRAM, kept free of rows and so of cells
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL      = $(FLOW_DIR)/scripts/tapcell.tcl

# Spare-cell groups, fixed after the taps on a grid of at most this pitch
# (um), outside the lane capture zone (depth from the core's north edge, um),
# and the revision tie cells of the register file
export POST_TAPCELL_TCL = $(FLOW_DIR)/scripts/spares.tcl
export SPARE_PREFIX     = spare_
export SPARE_PITCH      = 150
export SPARE_LANE_ZONE  = 40
export REVISION_CELLS   = u_cfg.u_revision.g_bit*.u_tie

# Signals and clocks on met1 to met4, the grid on met4 and met5
export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/scripts/place.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/scan_stitch.tcl
export PRE_RESIZE_TCL         = $(FLOW_DIR)/scripts/release_regions.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/scripts/padding.tcl
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY          = 0.50

# Repair margins
# Sign-off extracts the wires afresh with the kit's own rules, which gave
# long nets about 20% more slew than the flow's extraction, and times each
# corner alone. Slew repair therefore keeps a fifth of the limit in hand and
# hold is repaired 0.15 ns past zero.
export SLEW_MARGIN       = 20
export HOLD_SLACK_MARGIN = 0.15

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# cts.tcl builds the rx_fclk spine, the lane delays and the trunks of
# clk_core and clk_cfg before the tree builder grows the leaves, and
# cts_balance.tcl aligns the branches afterwards. The tree step's own repair
# would run before the SDC sees the built tree, so it is skipped;
# CTS_REPAIR_TCL reads the SDC again on propagated clocks and repairs, at the
# end of cts_balance.tcl. The balancing reads the slow corner, which CORNERS
# lists first.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/cts.tcl
export CTS_REPAIR_TCL         = $(FLOW_DIR)/scripts/cts_repair.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/cts_balance.tcl
export CTS_BUF_LIST           = sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 \
                                sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Antennas are repaired with a margin after global routing, so the stock
# repair there is skipped
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/scripts/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/antennas.tcl
export SKIP_ANTENNA_REPAIR   = 1

# Detailed routing starts from a global route within these slacks (ns)
export PRE_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/scripts/route_gate.tcl
export ROUTE_MIN_SETUP_SLACK = -0.25
export ROUTE_MIN_HOLD_SLACK  = -0.05

# Repair on the routed layout (eco.tcl) times the extracted wires at ss and
# ff and repairs what misses these margins (ns, and percent of the slew and
# load limits). Its extraction uses the kit's rules, as sign-off's does. On
# run 04's layout its hold slack came within 0.02 ns of sign-off's, and its
# setup slack 0.04 to 0.33 ns below it, because this timer gives no credit
# for common clock path pessimism and derates the clock path of the port
# reference register. The metal fill, which comes after this stage, adds
# wire capacitance that it cannot see, so slew and load keep a tenth of the
# limit in hand.
export ECO_RULES_SLOW   = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export ECO_RULES_FAST   = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN  = 0.05
export ECO_SLEW_MARGIN  = 10

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# Metal fill on met1 to met4 only, since the chip's straps cross the block
# on met5. The stream map copy puts fill on the kit's fill layers. Both are
# run-time copies made by the top make file, and override the platform's.
export USE_FILL = 1

# Free sites take decap cells wherever three sites or more are free, and
# fill cells in the narrower gaps
export FILL_CELLS = sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
                    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 \
                    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
override export FILL_CONFIG       = $(BUILD_DIR)/views/fill.json
override export KLAYOUT_TECH_FILE = $(BUILD_DIR)/views/sky130hd.lyt
