# ============================================================================
# eco1.mk : synthesis and equivalence commands of ECO 1
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# Same script, libraries, constraints and register policy as the release.
# The patched copy is made afresh whenever a release file changes, so the
# netlist is replaced only when synthesis gives a different one, and the
# layout then runs again only for a change of the netlist.
$(ECO1_NETLIST): $(ECO1_SYNTH_DIR)/synth.stamp ;

$(ECO1_SYNTH_DIR)/synth.stamp: $(ECO1_STAMP) tools/synth.tcl $(FLOW_SDC) $(SYNTH_LIBS) $(SYNTH_LEFS)
	mkdir -p $(ECO1_SYNTH_DIR)
	DESIGN=$(DESIGN) NUM_CORES=$(NUM_CORES) NETLIST=$(ECO1_NETLIST).new SYNTH_DIR=$(ECO1_SYNTH_DIR) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	RTL_FILES="$(ECO1_RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" \
	SYNTH_SDC=$(FLOW_SDC) SDC_READ_DIR=$(SDC_READ_DIR) \
	$(SYNTHESIS) tools/synth.tcl > $(ECO1_SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -40 $(ECO1_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(ECO1_SYNTH_DIR)/synth.log || true
	cmp -s $(ECO1_NETLIST).new $(ECO1_NETLIST) || cp $(ECO1_NETLIST).new $(ECO1_NETLIST)
	rm $(ECO1_NETLIST).new
	touch $@

# ----------------------------------------------------------------------------
# Timing of the ECO layout by mode
# ----------------------------------------------------------------------------
# The ECO script's last extraction, with the sign-off modes' constraints
ECO1_SPEF = $(ECO1_OBJECTS)/eco1/final_$(1).spef

eco1-timing: $(ECO1_RESULTS)/5_route.odb flow/scripts/eco1/timing.tcl
	@for mode in func shift; do \
	  DATABASE=$< SPEF_SS=$(call ECO1_SPEF,ss) SPEF_FF=$(call ECO1_SPEF,ff) \
	  SLOW_LIB_FILES="$(SLOW_LIB) $(SRAM_LIB)" \
	  FAST_LIB_FILES="$(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)" \
	  MODE=$$mode MODE_SDC=flow/sdc/$(DESIGN)_$$mode.sdc SDC_SCAN_FREE=0 \
	  $(LAYOUT) -exit -no_init -threads $(NUM_CORES) flow/scripts/eco1/timing.tcl \
	    > $(ECO1_OBJECTS)/timing_$$mode.log 2>&1 || { tail -20 $(ECO1_OBJECTS)/timing_$$mode.log; exit 1; }; \
	  grep '^eco1_timing:' $(ECO1_OBJECTS)/timing_$$mode.log; \
	done

# ----------------------------------------------------------------------------
# Equivalence with the patched netlist
# ----------------------------------------------------------------------------
# The routed ECO netlist against the resynthesized patched RTL, register by
# register, with scan_en held at 0 and scan_out left out of both. eqcheck
# refuses paths through links and inputs in its working folder, so it runs
# in the real folder with its inputs in in/.
ECO1_EQUIVALENCE := $(ECO1_DIR)/equivalence
ECO1_EQ_INPUTS   := $(ECO1_EQUIVALENCE)/in

$(ECO1_EQUIVALENCE)/eco1.v: $(ECO1_RESULTS)/5_route.odb
	mkdir -p $(ECO1_EQ_INPUTS)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(ECO1_EQUIVALENCE)/write_netlist.tcl
	$(LAYOUT) -exit -no_init $(ECO1_EQUIVALENCE)/write_netlist.tcl > $(ECO1_EQUIVALENCE)/write_netlist.log 2>&1 \
	|| { tail -20 $(ECO1_EQUIVALENCE)/write_netlist.log; exit 1; }

$(ECO1_EQ_INPUTS)/netlist.v: $(ECO1_EQUIVALENCE)/eco1.v tools/eqcheck_ports.tcl
	tclsh tools/eqcheck_ports.tcl $< $@ $(EQCHECK_PORTS)

$(ECO1_EQ_INPUTS)/reference.v: $(ECO1_NETLIST) tools/eqcheck_ports.tcl
	mkdir -p $(ECO1_EQ_INPUTS)
	tclsh tools/eqcheck_ports.tcl $< $@ $(EQCHECK_PORTS)

$(ECO1_EQ_INPUTS)/cells.lib: $(SLOW_LIB)
	mkdir -p $(ECO1_EQ_INPUTS)
	cp $< $@

$(ECO1_EQ_INPUTS)/sram.lib: $(SRAM_LIB)
	mkdir -p $(ECO1_EQ_INPUTS)
	cp $< $@

ECO1_EQ_FILES := $(addprefix $(ECO1_EQ_INPUTS)/,reference.v cells.lib sram.lib) tools/eco1_eqcheck_job.yaml

eco1_eqcheck = status=5; cd "$$(cd $(ECO1_EQUIVALENCE) && pwd -P)" && \
  sed -e 's|@NETLIST@|$(1)|' -e 's|@TOP@|$(DESIGN)|' -e 's|@CLOCKS@|$(EQCHECK_CLOCKS)|' \
      -e 's|@THREADS@|$(NUM_CORES)|' -e 's|@BUDGET@|$(EQCHECK_BUDGET)|' -e 's|@NAME@|$(2)|' \
      $(CURDIR)/tools/eco1_eqcheck_job.yaml > $(2).yaml && \
  { $(EQCHECK) --config $(2).yaml > $(2).out 2>&1; status=$$?; \
    grep -E 'Verdict|diagnosis' $(2).out | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //'; \
    echo "eqcheck: $(2) exit $$status"; }

eco1-equivalence: $(ECO1_EQ_INPUTS)/netlist.v $(ECO1_EQ_FILES)
	@$(call eco1_eqcheck,in/netlist.v,eco1); exit $$status

# Bad input: error_q_read loads on a read of any index but ERROR_I's, which
# the check must refuse with a difference or, at worst, no answer
eco1-equivalence-bad: $(ECO1_EQ_INPUTS)/netlist.v $(ECO1_EQ_FILES) flow/scripts/eco1/invert_select.tcl
	tclsh flow/scripts/eco1/invert_select.tcl $(ECO1_EQ_INPUTS)/netlist.v $(ECO1_EQ_INPUTS)/inverted.v
	@$(call eco1_eqcheck,in/inverted.v,inverted); \
	case $$status in \
	  0) echo "eco1-equivalence-bad: the inverted select passed"; exit 1;; \
	  1|2) echo "eco1-equivalence-bad: the inverted select failed, as it must";; \
	  *) echo "eco1-equivalence-bad: the job did not run"; exit 1;; \
	esac
