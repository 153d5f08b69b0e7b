# ============================================================================
# signoff.mk : sign-off command and the project's own sign-off scripts
# ============================================================================

# One layout, signed off at each speed grade by a configuration of its own
SIGNOFF_GRADES    := 75 80
SIGNOFF_CONFIG_75 := $(DESIGN)
SIGNOFF_CONFIG_80 := $(DESIGN)_80
signoff_config     = $(or $(SIGNOFF_CONFIG_$(GRADE)),$(error GRADE is '$(GRADE)'; the sign-off grades are $(SIGNOFF_GRADES)))

# Folders follow GRADE, so that each grade's scripts read the layout and
# parasitics of its own sign-off run
SIGNOFF_OUT  = $(BUILD_DIR)/signoff/$(signoff_config)
SIGNOFF_DEF  = $(SIGNOFF_OUT)/layout/final.def
PROJECT_DIR := $(BUILD_DIR)/signoff/project
PROJECT_OUT  = $(PROJECT_DIR)/$(GRADE)
FAST_LIB    := $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SPEF_ss      = $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef
SPEF_ff      = $(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef
LIBS_ss     := $(SLOW_LIB) $(SRAM_LIB)
LIBS_ff     := $(FAST_LIB) $(SRAM_LIB)
LAYOUT_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)

.PHONY: signoff signoff-command signoff-project signoff-summary \
        clocks capture-hold utilization revision insertion mutant-proofs scan-enable

# ----------------------------------------------------------------------------
# Everything from a clean checkout: layout, then each grade's run and scripts
# ----------------------------------------------------------------------------
# The pin table is built first, since both configurations compare it with
# the committed one; it names clocks and no figure of a grade. The project's
# scripts read the parasitics that the command extracted, so each grade's
# scripts run after its command, and only one sign-off run is under way at a
# time. Each part runs whatever the others give, and the target fails if any
# failed.
signoff: gds def
	$(MAKE) --no-print-directory pin-table GRADE=$(FLOW_GRADE)
	@status=0; \
	for grade in $(SIGNOFF_GRADES); do \
	  $(MAKE) --no-print-directory signoff-command GRADE=$$grade || status=1; \
	  $(MAKE) --no-print-directory signoff-project GRADE=$$grade || status=1; \
	done; \
	$(MAKE) --no-print-directory signoff-summary || status=1; \
	exit $$status

# SIGNOFF_ARGS passes options to the command, such as --release
SIGNOFF_ARGS ?=

signoff-command:
	signoff run signoff/$(signoff_config).toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

# ----------------------------------------------------------------------------
# The project's own scripts
# ----------------------------------------------------------------------------
PROJECT_CHECKS := clocks capture-hold utilization revision scan_shift fourstate mutant-proofs scan-enable

# The clock and lane capture reports time the lanes against the grade's
# rx_fclk, so they run at each grade. The others read no period, or only
# scan_clk's, which is 40 ns in both grades. They run once, after the first
# grade's sign-off run, and the other grade's summary takes their results.
GRADE_CHECKS := clocks
ONCE_GRADE   := $(firstword $(SIGNOFF_GRADES))

# A dry run (make -n) prints each script's commands, and leaves the logs and
# the summaries of the last run as they are.
signoff-project:
ifneq ($(findstring n,$(firstword -$(MAKEFLAGS))),)
	@for check in $(if $(filter $(ONCE_GRADE),$(GRADE)),$(PROJECT_CHECKS),$(GRADE_CHECKS)); do \
	  $(MAKE) --no-print-directory $$check GRADE=$(GRADE) SCAN_DB=$(FINAL_DB); \
	done
else
	@test -n "$(signoff_config)"; \
	mkdir -p $(PROJECT_OUT); \
	summary=$(PROJECT_DIR)/summary_$(GRADE).txt; once=$(PROJECT_DIR)/summary_$(ONCE_GRADE).txt; \
	passed=0; failed=0; : > $$summary.new; \
	for check in $(PROJECT_CHECKS); do \
	  log=$(PROJECT_OUT)/$$check.log; note=""; \
	  case " $(GRADE_CHECKS) " in *" $$check "*) per_grade=1 ;; *) per_grade=0 ;; esac; \
	  if [ $$per_grade -eq 0 ] && [ $(GRADE) != $(ONCE_GRADE) ]; then \
	    result=$$(awk -v check=$$check '$$1 == check && $$2 == "$(ONCE_GRADE)" { print $$3 }' $$once 2>/dev/null); \
	    note="run once, at grade $(ONCE_GRADE)"; \
	    if [ -z "$$result" ]; then result=FAIL; note="not run: make signoff-project GRADE=$(ONCE_GRADE) runs it"; fi; \
	  else \
	    if [ $$per_grade -eq 0 ]; then \
	      note="run once for grades $(SIGNOFF_GRADES)"; \
	      echo "$$check: its figures do not depend on the period, so it runs once for grades $(SIGNOFF_GRADES)" > $$log; \
	    else \
	      : > $$log; \
	    fi; \
	    if $(MAKE) --no-print-directory $$check GRADE=$(GRADE) SCAN_DB=$(FINAL_DB) >> $$log 2>&1; \
	    then result=PASS; else result=FAIL; fi; \
	  fi; \
	  if [ $$result = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  printf '%-14s %-5s %-6s %s\n' $$check $(GRADE) $$result "$$note" | tee -a $$summary.new; \
	done; \
	echo "grade $(GRADE): $$passed passed, $$failed failed" | tee -a $$summary.new; \
	mv $$summary.new $$summary; \
	test $$failed -eq 0
endif

# Every grade's rows in one table, failing where a grade has no summary or
# a failed script
signoff-summary:
	@mkdir -p $(PROJECT_DIR); \
	{ printf '%-14s %-5s %-6s %s\n' Script Grade Result Note; \
	  for grade in $(SIGNOFF_GRADES); do \
	    if [ -f $(PROJECT_DIR)/summary_$$grade.txt ]; then grep -v '^grade ' $(PROJECT_DIR)/summary_$$grade.txt; \
	    else printf '%-14s %-5s %-6s %s\n' all $$grade FAIL "no summary: make signoff-project GRADE=$$grade"; fi; \
	  done; } > $(PROJECT_DIR)/summary.txt; \
	cat $(PROJECT_DIR)/summary.txt; \
	! awk 'NR > 1 && $$3 != "PASS"' $(PROJECT_DIR)/summary.txt | grep -q .

# Clock skew and insertion, per-lane capture, clock-tree slew, at ss and ff,
# on the layout and parasitics of the grade's sign-off run
CLOCK_RUNS := clock_report.func clock_report.shift capture_report.func clock_slew.func clock_slew.shift

clocks: $(SRAM_LIB) $(SRAM_LEF)
	@mkdir -p $(PROJECT_OUT)/clocks; \
	echo "clocks: grade $(GRADE), layout and parasitics of $(SIGNOFF_OUT)"; \
	failed=0; \
	for corner in ss ff; do \
	  for run in $(CLOCK_RUNS); do \
	    script=$${run%.*}; mode=$${run#*.}; log=$(PROJECT_OUT)/clocks/$$run.$$corner.log; \
	    libs="$(LIBS_ss)"; spef="$(SPEF_ss)"; \
	    if [ $$corner = ff ]; then libs="$(LIBS_ff)"; spef="$(SPEF_ff)"; fi; \
	    if DEF=$(SIGNOFF_DEF) LEF_FILES="$(LAYOUT_LEFS)" RC_FILE=$(PLATFORM_DIR)/setRC.tcl \
	       LIB_FILES="$$libs" SPEF="$$spef" SDC_FILE=flow/sdc/$(DESIGN)_$$mode.sdc SDC_GRADE=$(GRADE) SDC_SCAN_FREE=0 \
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
	    DEF=$(SIGNOFF_DEF) LEF_FILES="$(LAYOUT_LEFS)" RC_FILE=$(PLATFORM_DIR)/setRC.tcl \
	    LIB_FILES="$(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIB)" \
	    SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef SDC_FILE=flow/sdc/$(DESIGN)_$$mode.sdc \
	    SDC_GRADE=$(GRADE) SDC_SCAN_FREE=0 \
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
	     SDC=flow/sdc/$(DESIGN)_shift.sdc SDC_GRADE=$(GRADE) CORNER=$$corner \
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
