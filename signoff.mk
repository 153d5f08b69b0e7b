# ============================================================================
# signoff.mk : sign-off command and the project's own sign-off scripts
# ============================================================================

SIGNOFF_OUT  := $(BUILD_DIR)/signoff/$(DESIGN)
PROJECT_OUT  := $(BUILD_DIR)/signoff/project
FAST_LIB     := $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SPEF_ss      := $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef
SPEF_ff      := $(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef
LIBS_ss      := $(SLOW_LIB) $(SRAM_LIB)
LIBS_ff      := $(FAST_LIB) $(SRAM_LIB)
LAYOUT_LEFS  := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)

.PHONY: signoff signoff-command signoff-project clocks capture-hold utilization revision insertion mutant-proofs scan-enable

# ----------------------------------------------------------------------------
# Everything from a clean checkout: layout, the command, then the scripts
# ----------------------------------------------------------------------------
# The pin table is built first, since the command compares it with the
# committed one. The project's scripts read the parasitics that the command
# extracted, so they run after it. Each part runs whatever the others give,
# and the target fails if any failed.
signoff: gds def
	$(MAKE) --no-print-directory pin-table
	@status=0; \
	$(MAKE) --no-print-directory signoff-command || status=1; \
	$(MAKE) --no-print-directory signoff-project || status=1; \
	exit $$status

signoff-command:
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT)

# ----------------------------------------------------------------------------
# The project's own scripts
# ----------------------------------------------------------------------------
PROJECT_CHECKS := clocks capture-hold utilization revision scan_shift fourstate mutant-proofs scan-enable

# A dry run (make -n) prints each script's commands, and leaves the logs and
# the summary of the last run as they are.
signoff-project:
ifneq ($(findstring n,$(firstword -$(MAKEFLAGS))),)
	@for check in $(PROJECT_CHECKS); do $(MAKE) --no-print-directory $$check SCAN_DB=$(FINAL_DB); done
else
	@mkdir -p $(PROJECT_OUT); \
	passed=0; failed=0; : > $(PROJECT_OUT)/summary.txt; \
	for check in $(PROJECT_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check SCAN_DB=$(FINAL_DB) > $(PROJECT_OUT)/$$check.log 2>&1; \
	  then result=PASS; passed=$$((passed + 1)); else result=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$result  $$check" | tee -a $(PROJECT_OUT)/summary.txt; \
	done; \
	echo "$$passed passed, $$failed failed" | tee -a $(PROJECT_OUT)/summary.txt; \
	test $$failed -eq 0
endif

# Clock skew and insertion, per-lane capture, clock-tree slew, at ss and ff
CLOCK_RUNS := clock_report.func clock_report.shift capture_report.func clock_slew.func clock_slew.shift

clocks: $(SRAM_LIB) $(SRAM_LEF)
	@mkdir -p $(PROJECT_OUT)/clocks; \
	failed=0; \
	for corner in ss ff; do \
	  for run in $(CLOCK_RUNS); do \
	    script=$${run%.*}; mode=$${run#*.}; log=$(PROJECT_OUT)/clocks/$$run.$$corner.log; \
	    libs="$(LIBS_ss)"; spef="$(SPEF_ss)"; \
	    if [ $$corner = ff ]; then libs="$(LIBS_ff)"; spef="$(SPEF_ff)"; fi; \
	    if DEF=$(DEF) LEF_FILES="$(LAYOUT_LEFS)" RC_FILE=$(PLATFORM_DIR)/setRC.tcl \
	       LIB_FILES="$$libs" SPEF="$$spef" SDC_FILE=flow/sdc/$(DESIGN)_$$mode.sdc SDC_SCAN_FREE=0 \
	       CORNER=$$corner MODE=$$mode openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
	       scripts/$$script.tcl > $$log 2>&1; \
	    then tail -1 $$log; else grep FAIL $$log || tail -1 $$log; failed=1; fi; \
	  done; \
	done; \
	exit $$failed

# Insertion delay of every clock at ss, tt and ff, for the chip's clock
# balancing. The functional clocks are read in the func mode and scan_clk in
# the shift mode, on the parasitics of the sign-off run.
INSERTION_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

insertion: $(SRAM_LIB) $(SRAM_LEF)
	@mkdir -p $(PROJECT_OUT)/insertion; \
	for corner in $(INSERTION_CORNERS); do \
	  for mode in func shift; do \
	    log=$(PROJECT_OUT)/insertion/$$mode.$$corner.log; \
	    DEF=$(DEF) LEF_FILES="$(LAYOUT_LEFS)" RC_FILE=$(PLATFORM_DIR)/setRC.tcl \
	    LIB_FILES="$(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIB)" \
	    SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef SDC_FILE=flow/sdc/$(DESIGN)_$$mode.sdc SDC_SCAN_FREE=0 \
	    CORNER=$$corner MODE=$$mode openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
	    scripts/clock_report.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	    awk -v corner=$$corner 'NF >= 9 && $$1 ~ /^(clk_core|clk_cfg|rx_fclk|scan_clk)$$/ { printf "%-9s %-13s earliest %7.3f  latest %7.3f ns\n", $$1, corner, $$3, $$4 }' $$log; \
	  done; \
	done

# Hold in scan capture cycles, which neither sign-off mode times
capture-hold:
	@mkdir -p $(PROJECT_OUT)/capture; \
	failed=0; \
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  lib=$(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib; \
	  log=$(PROJECT_OUT)/capture/$$corner.log; \
	  if LIBS="$$lib $(SRAM_LIB)" ODB=$(SIGNOFF_OUT)/layout/final.odb SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	     SDC=flow/sdc/$(DESIGN)_shift.sdc CORNER=$$corner \
	     openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/capture_hold.tcl > $$log 2>&1; \
	  then tail -2 $$log | head -1; else tail -2 $$log | head -1; failed=1; fi; \
	done; \
	exit $$failed

# Proofs that the mutants which the benches leave alive change no output
MUTANT_SOURCES := $(CURDIR)
MUTANT_DIR     := $(BUILD_DIR)/mutants

mutant-proofs:
	cd $(MUTANT_SOURCES) && tests/mutants/run.sh $(abspath $(MUTANT_DIR))

# Every scan select is scan_en through buffers, which the functional SDC's
# bounded paths into the scan data pins rest on
scan-enable: $(SRAM_LEF)
	DEF=$(DEF) LEF_FILES="$(LAYOUT_LEFS)" openroad -exit -no_init -no_splash scripts/scan_enable_check.tcl

# Utilization, outline, pins, macros, chains and layers on the routed DEF
utilization: $(SRAM_LEF)
	DEF=$(DEF) LEF_FILES="$(LAYOUT_LEFS)" SPARE_USED=$(SPARE_USED) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# Revision tie cells on the INFO read path of the routed DEF
REVISION_SCRIPT := scripts/revision_check.tcl

revision: $(SRAM_LEF)
	DEF=$(DEF) LEF_FILES="$(LAYOUT_LEFS)" FLOW_CONFIG=flow/config.mk openroad -exit -no_init -no_splash $(REVISION_SCRIPT)
