# ============================================================================
# sim.mk : four-state reset and scan shift simulations in Poppy
# ============================================================================

SIMULATION  := poppy
SIM_THREADS := 4
SIM_TIMEOUT := 900
SIM_DIR     := $(BUILD_DIR)/sim
CELL_MODELS := $(KIT_DIR)/sky130_fd_sc_hd/verilog
SRAM_MODEL  := $(KIT_DIR)/sky130_sram_macros/verilog/$(SRAM).v

.PHONY: fourstate fourstate_rtl fourstate_netlist fourstate_lost_reset fourstate_open_tie scan_shift scan_shift_swapped

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------
# The kit's functional cell models run with their unit delay on registers
# and without specify blocks. Every register and port starts unknown.
FOURSTATE_BENCH   := tests/fourstate/fourstate_tb.sv
FOURSTATE_RTL     := $(RTL_FILES)
FOURSTATE_NETLIST := $(NETLIST)
FOURSTATE_DEFINES ?=
FOURSTATE_SIM      = timeout $(SIM_TIMEOUT) $(SIMULATION) sim --top fourstate_tb --timescale 1ns/1ps \
                     --seed 1 --threads $(SIM_THREADS) -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify $(FOURSTATE_DEFINES) \
                     -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v -v $(SRAM_MODEL)

# The SRAM model reports every access, so only the bench's own lines and
# the tool's errors are shown.
FOURSTATE_SHOW = grep -E '^fourstate:|^FATAL|[Ee]rror' $(1) | grep -v -E '^ +[0-9]+ (Reading|Writing) ' | head -25

# $(call fourstate_pass,RUN,DESIGN_FILES): exit 0 and the bench's PASS line
define fourstate_pass
	mkdir -p $(SIM_DIR)/$(1)
	status=0; \
	$(FOURSTATE_SIM) $(2) $(FOURSTATE_BENCH) > $(SIM_DIR)/$(1)/sim.log 2>&1 || status=$$?; \
	$(call FOURSTATE_SHOW,$(SIM_DIR)/$(1)/sim.log); \
	if [ $$status -ne 0 ] || ! grep -q '^fourstate: PASS' $(SIM_DIR)/$(1)/sim.log; then \
	  echo "$(1): FAIL, exit $$status, log in $(SIM_DIR)/$(1)/sim.log"; exit 1; \
	fi
	@echo "$(1): PASS"
endef

# $(call fourstate_fail,RUN,DESIGN_FILES,OUTPUT): a failing exit that names OUTPUT as unknown
define fourstate_fail
	status=0; \
	$(FOURSTATE_SIM) $(2) $(FOURSTATE_BENCH) > $(SIM_DIR)/$(1)/sim.log 2>&1 || status=$$?; \
	$(call FOURSTATE_SHOW,$(SIM_DIR)/$(1)/sim.log) | head -4; \
	if [ $$status -eq 0 ] || ! grep -q '^fourstate: unknown $(3) ' $(SIM_DIR)/$(1)/sim.log; then \
	  echo "$(1): FAIL, the bench did not report an unknown $(3) (exit $$status)"; exit 1; \
	fi
	@echo "$(1): PASS, the bench reported an unknown $(3)"
endef

fourstate: fourstate_rtl fourstate_netlist

fourstate_rtl: $(FOURSTATE_RTL) $(FOURSTATE_BENCH)
	$(call fourstate_pass,fourstate_rtl,$(FOURSTATE_RTL))

fourstate_netlist: $(FOURSTATE_NETLIST) $(FOURSTATE_BENCH)
	$(call fourstate_pass,fourstate_netlist,$(FOURSTATE_NETLIST))

# The write response register loses its reset in a copy of the netlist and
# of the RTL. The bench holds bready low while no response is due, so the
# register keeps its unknown start value, and both runs must fail on it.
LOST_RESET_DIR := $(SIM_DIR)/lost_reset

fourstate_lost_reset: $(NETLIST) $(RTL_FILES) $(FOURSTATE_BENCH) tests/fourstate/drop_reset.tcl
	mkdir -p $(LOST_RESET_DIR)_netlist $(LOST_RESET_DIR)_rtl
	tclsh tests/fourstate/drop_reset.tcl netlist $(NETLIST) u_cfg.bvalid $(LOST_RESET_DIR)_netlist/$(DESIGN).v
	$(call fourstate_fail,lost_reset_netlist,$(LOST_RESET_DIR)_netlist/$(DESIGN).v,s_axil_bvalid)
	tclsh tests/fourstate/drop_reset.tcl rtl rtl/cfg_regs.sv bvalid $(LOST_RESET_DIR)_rtl/cfg_regs.sv
	$(call fourstate_fail,lost_reset_rtl,$(patsubst rtl/cfg_regs.sv,$(LOST_RESET_DIR)_rtl/cfg_regs.sv,$(RTL_FILES)),s_axil_bvalid)

# One revision tie cell of a netlist copy drives nothing, so an INFO bit
# floats, and the run must fail on INFO.
OPEN_TIE_DIR := $(SIM_DIR)/open_tie

fourstate_open_tie: $(NETLIST) $(FOURSTATE_BENCH) tests/fourstate/open_tie.tcl
	mkdir -p $(OPEN_TIE_DIR)
	tclsh tests/fourstate/open_tie.tcl $(NETLIST) $(OPEN_TIE_DIR)/$(DESIGN).v
	$(call fourstate_fail,open_tie,$(OPEN_TIE_DIR)/$(DESIGN).v,INFO)

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------
# On the placed netlist (SCAN_DB, the routed one at sign-off), whose chains
# are stitched, with the chain order that the stitching wrote beside it. The
# script builds the file list and judges the run.
SCAN_DB      ?= $(RESULTS)/3_place.odb
SCAN_NETLIST := $(SIM_DIR)/$(basename $(notdir $(SCAN_DB))).v
SCAN_CHAINS  := $(RESULTS)/scan_chains.tsv
SHIFT_SIM    := timeout $(SIM_TIMEOUT) $(SIMULATION) sim --top scan_shift_tb --timescale 1ns/1ps \
                --seed 1 --threads $(SIM_THREADS) -nospecify

$(SCAN_NETLIST): $(SCAN_DB)
	mkdir -p $(SIM_DIR)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(SIM_DIR)/write_netlist.tcl
	$(LAYOUT) -exit -no_init -no_splash -threads $(NUM_CORES) $(SIM_DIR)/write_netlist.tcl > $(SIM_DIR)/write_netlist.log 2>&1 \
	|| { tail -20 $(SIM_DIR)/write_netlist.log; exit 1; }

scan_shift: $(SCAN_NETLIST)
	PDK_ROOT=$(PDK_ROOT) SIMULATION_COMMAND="$(SHIFT_SIM)" scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SIM_DIR)/scan_shift

scan_shift_swapped: $(SCAN_NETLIST)
	PDK_ROOT=$(PDK_ROOT) SIMULATION_COMMAND="$(SHIFT_SIM)" tests/scan/swapped_links.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SIM_DIR)/scan_swapped
