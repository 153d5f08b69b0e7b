# ============================================================================
# eqcheck.mk : placed netlist against the RTL with eqcheck
# ============================================================================

EQCHECK        := eqcheck
EQCHECK_DIR    := $(BUILD_DIR)/equivalence
EQCHECK_INPUTS := $(EQCHECK_DIR)/in
EQCHECK_DB     := $(RESULTS)/3_place.odb
EQCHECK_BUDGET := 900

# Commands that the check runs
EQUIVALENCE_TOOLS := $(EQCHECK) $(SYNTHESIS) $(firstword $(LAYOUT)) tclsh python3

# Every clock port of the design
EQCHECK_CLOCKS := $(shell python3 -c 'import json; \
                    print(", ".join(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')

# The RTL ties scan_out low and the stitched chains drive it, so it is left
# out of the reference and of a copy of the netlist.
EQCHECK_PORTS := scan_out

.PHONY: equivalence equivalence-bad

$(EQCHECK_INPUTS):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Netlist of the placed database, after scan insertion and stitching
$(EQCHECK_DIR)/placed.v: $(EQCHECK_DB) | $(EQCHECK_INPUTS)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(EQCHECK_DIR)/write_netlist.tcl
	$(LAYOUT) -exit -no_init $(EQCHECK_DIR)/write_netlist.tcl > $(EQCHECK_DIR)/write_netlist.log 2>&1 \
	|| { tail -20 $(EQCHECK_DIR)/write_netlist.log; exit 1; }

$(EQCHECK_INPUTS)/netlist.v: $(EQCHECK_DIR)/placed.v tools/eqcheck_ports.tcl
	tclsh tools/eqcheck_ports.tcl $< $@ $(EQCHECK_PORTS)

$(EQCHECK_INPUTS)/reference.v: $(RTL_FILES) $(SYNTH_LIBS) | $(EQCHECK_INPUTS)
	$(SYNTHESIS) ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIBS)) \
	  $(addprefix --remove-port ,$(EQCHECK_PORTS)) --findings $(EQCHECK_DIR)/findings.txt \
	  -o $@ $(RTL_FILES) > $(EQCHECK_DIR)/reference.log 2>&1 \
	|| { tail -20 $(EQCHECK_DIR)/reference.log; exit 1; }

$(EQCHECK_INPUTS)/cells.lib: $(SLOW_LIB) | $(EQCHECK_INPUTS)
	cp $< $@

$(EQCHECK_INPUTS)/sram.lib: $(SRAM_LIB) | $(EQCHECK_INPUTS)
	cp $< $@

# Inner stages of synthesis, as hints
# They are copied afresh for every run, since a copy of the build folder
# that lacks the larger stages but keeps the ladder would leave the search
# without them.
.PHONY: $(EQCHECK_INPUTS)/stages/ladder.txt
$(EQCHECK_INPUTS)/stages/ladder.txt: $(NETLIST) | $(EQCHECK_INPUTS)
	rm -rf $(EQCHECK_INPUTS)/stages
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_INPUTS)/stages

EQCHECK_FILES := $(addprefix $(EQCHECK_INPUTS)/,reference.v cells.lib sram.lib stages/ladder.txt) \
                 tools/eqcheck_job.yaml

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs in in/. Only exit 0
# is a proof: 1 is a difference, 2 no answer within the budget.
eqcheck_run = status=5; cd "$$(cd $(EQCHECK_DIR) && pwd -P)" && \
  sed -e 's|@NETLIST@|$(1)|' -e 's|@TOP@|$(DESIGN)|' -e 's|@CLOCKS@|$(EQCHECK_CLOCKS)|' \
      -e 's|@THREADS@|$(NUM_CORES)|' -e 's|@BUDGET@|$(EQCHECK_BUDGET)|' -e 's|@NAME@|$(2)|' \
      $(CURDIR)/tools/eqcheck_job.yaml > $(2).yaml && \
  { $(EQCHECK) --config $(2).yaml > $(2).out 2>&1; status=$$?; \
    grep -E 'Verdict|diagnosis' $(2).out | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //'; \
    echo "eqcheck: $(2) exit $$status"; }

equivalence: $(EQCHECK_INPUTS)/netlist.v $(EQCHECK_FILES)
	@$(call eqcheck_run,in/netlist.v,placed); exit $$status

# Bad input: one gate of the netlist changed, which the check must refuse
# with a difference or, at worst, no answer. A refused job proves nothing.
equivalence-bad: $(EQCHECK_INPUTS)/netlist.v $(EQCHECK_FILES) tests/equivalence/change_gate.tcl
	tclsh tests/equivalence/change_gate.tcl $(EQCHECK_INPUTS)/netlist.v $(EQCHECK_INPUTS)/changed.v
	@$(call eqcheck_run,in/changed.v,changed); \
	case $$status in \
	  0) echo "equivalence-bad: the changed netlist passed"; exit 1;; \
	  1|2) echo "equivalence-bad: the changed netlist failed, as it must";; \
	  *) echo "equivalence-bad: the job did not run"; exit 1;; \
	esac
