# ============================================================================
# views.mk : hand-off views of the routed block
# ============================================================================

HANDOFF_DIR   := $(VIEWS_DIR)/handoff
HANDOFF_WORK  := $(VIEWS_DIR)/handoff_work
VIEW_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES    := func shift
FINAL_GDS     := $(RESULTS)/6_final.gds
FINAL_DB      := $(RESULTS)/6_final.odb
SIGNOFF_SPEFS := $(BUILD_DIR)/signoff/$(DESIGN)/parasitics

# Lane window at the pins, on each side of each rx_fclk edge (ns)
LANE_PORTS     := rx_d rx_v
LANE_CLOCK     := rx_fclk
LANE_WINDOW_NS := 1.3

# Load on each output when the models are read back (pF)
CHECK_LOAD := 0.010

HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef .v) \
                 $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib) \
                 $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) \
                 $(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc)

.PHONY: views

views: $(HANDOFF_FILES) $(HANDOFF_WORK)/clock_to_output.txt
	@echo "Hand-off views in $(HANDOFF_DIR)"

$(HANDOFF_DIR) $(HANDOFF_WORK):
	mkdir -p $@

# Scripts of the views, written out from the definitions below
VIEW_SCRIPTS := gds_pins.py abstract.tcl timing_model.tcl lane_window.tcl model_check.tcl

$(HANDOFF_WORK)/gds_pins.py:      export SCRIPT_TEXT = $(value GDS_PINS_PY)
$(HANDOFF_WORK)/abstract.tcl:     export SCRIPT_TEXT = $(value ABSTRACT_TCL)
$(HANDOFF_WORK)/timing_model.tcl: export SCRIPT_TEXT = $(value TIMING_MODEL_TCL)
$(HANDOFF_WORK)/lane_window.tcl:  export SCRIPT_TEXT = $(value LANE_WINDOW_TCL)
$(HANDOFF_WORK)/model_check.tcl:  export SCRIPT_TEXT = $(value MODEL_CHECK_TCL)

$(addprefix $(HANDOFF_WORK)/,$(VIEW_SCRIPTS)): tools/views.mk | $(HANDOFF_WORK)
	printf '%s\n' "$$SCRIPT_TEXT" > $@

# ============================================================================
# Layout and abstract
# ============================================================================

# The final stream already carries each pin shape on the metal datatype as
# well, so the copy is only checked for it.
$(HANDOFF_DIR)/$(DESIGN).gds: $(FINAL_GDS) $(HANDOFF_WORK)/gds_pins.py | $(HANDOFF_DIR)
	cp $< $@
	klayout -zz -rd input=$@ -r $(HANDOFF_WORK)/gds_pins.py > $(HANDOFF_WORK)/gds_pins.log 2>&1 \
	|| { tail -20 $(HANDOFF_WORK)/gds_pins.log; exit 1; }
	cat $(HANDOFF_WORK)/gds_pins.log

$(HANDOFF_DIR)/$(DESIGN).lef: $(FINAL_GDS) $(HANDOFF_WORK)/abstract.tcl | $(HANDOFF_DIR)
	DATABASE=$(FINAL_DB) RAW_LEF=$(HANDOFF_WORK)/abstract_raw.lef LEF=$@ \
	$(LAYOUT) -exit -no_init $(HANDOFF_WORK)/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	|| { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	grep '^abstract:' $(HANDOFF_WORK)/abstract.log

# Every pin shape of the block (top cell, pin datatype 16) must also be drawn
# on the metal datatype (20), or the chip's wires that end on it stay open.
define GDS_PINS_PY
import sys
import pya

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()

uncovered = 0
for name, number in METALS.items():
    pins = layout.find_layer(number, PIN_DATATYPE)
    if pins is None:
        continue
    drawing = layout.layer(number, DRAWING_DATATYPE)
    pin_region = pya.Region(top.shapes(pins))
    bare = pin_region - pya.Region(top.shapes(drawing))
    uncovered += bare.count()
    print(f"gds: {name} {pin_region.count()} pin shapes, {bare.count()} without metal on {number}/{DRAWING_DATATYPE}")

if uncovered:
    sys.exit(f"gds: {uncovered} pin shapes lack the metal datatype")
endef

# The abstract blocks met1 to met4 over the whole die. The chip's own met5
# straps overlay the block's supply pins and may run anywhere else on met5,
# so the other layers' obstructions are left out.
define ABSTRACT_TCL
read_db $::env(DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(RAW_LEF)

set kept_layers {met1 met2 met3 met4}
set source [open $::env(RAW_LEF)]
set lines {}
set in_obstruction 0
set layer ""
foreach line [split [read $source] \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
    set layer ""
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction} {
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {$layer ni $kept_layers} continue
    dict incr obstructions $layer
  }
  lappend lines $line
}
close $source
set target [open $::env(LEF) w]
puts -nonewline $target [join $lines \n]
close $target

# Pins and obstructions
set text [join $lines \n]
set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string first "PIN [$bterm getName]\n" $text] < 0} { lappend missing [$bterm getName] }
}
foreach supply {VDD VSS} {
  set pattern [format {PIN %s\n(?:[^\n]*\n){1,3}\s*PORT\s*LAYER met5 ;} $supply]
  if {![regexp $pattern $text]} { error "abstract: supply pin $supply has no met5 port" }
}
if {[llength $missing]} { error "abstract: pins missing from the LEF: $missing" }
if {[lsort [dict keys $obstructions]] ne $kept_layers} {
  error "abstract: obstructions on [dict keys $obstructions], expected $kept_layers"
}
puts "abstract: [llength [[ord::get_db_block] getBTerms]] pins, VDD and VSS on met5, obstructions on $kept_layers"
endef

# ============================================================================
# Netlist, parasitics and constraints
# ============================================================================

$(HANDOFF_DIR)/$(DESIGN).v: $(FINAL_GDS) | $(HANDOFF_DIR)
	cp $(RESULTS)/6_final.v $@

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: flow/sdc/$(DESIGN)_%.sdc | $(HANDOFF_DIR)
	cp $< $@

# Sign-off's extraction of a corner where it is newer than the layout, else
# the flow's own
define corner_spef
$(HANDOFF_DIR)/$(DESIGN)_$(1).spef: $(FINAL_GDS) $(wildcard $(SIGNOFF_SPEFS)/$(1).spef) | $(HANDOFF_DIR) $(HANDOFF_WORK)
	spef=$(RESULTS)/6_final.spef; \
	if [ $(SIGNOFF_SPEFS)/$(1).spef -nt $(FINAL_DB) ]; then spef=$(SIGNOFF_SPEFS)/$(1).spef; fi; \
	cp $$$$spef $$@; \
	echo "$(1) parasitics from $$$$spef" | tee $(HANDOFF_WORK)/parasitics_$(1).txt
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_spef,$(corner))))

# ============================================================================
# Timing models
# ============================================================================

# Each corner is written in a session of its own, with that corner's cells
# and parasitics alone, because with several corners loaded every model
# takes the slow clock-to-output. The model counts the driving cell of the
# clock port into every arc, so its SDC leaves the port drivers out.
$(HANDOFF_WORK)/model.sdc: flow/sdc/$(DESIGN)_func.sdc | $(HANDOFF_WORK)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

define corner_model
$(HANDOFF_WORK)/$(DESIGN)_$(1).raw.lib: $(FINAL_GDS) $(HANDOFF_DIR)/$(DESIGN)_$(1).spef $(SRAM_LIB) \
                                        $(HANDOFF_WORK)/model.sdc $(HANDOFF_WORK)/timing_model.tcl
	DATABASE=$(FINAL_DB) LIB_FILES="$(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib $(SRAM_LIB)" \
	SDC_FILE=$(HANDOFF_WORK)/model.sdc SDC_SCAN_FREE=0 SPEF_FILE=$(HANDOFF_DIR)/$(DESIGN)_$(1).spef \
	DESIGN=$(DESIGN) LIBRARY=$(DESIGN)_$(1) MODEL=$$@ \
	$(LAYOUT) -exit -no_init $(HANDOFF_WORK)/timing_model.tcl > $(HANDOFF_WORK)/model_$(1).log 2>&1 \
	|| { tail -20 $(HANDOFF_WORK)/model_$(1).log; exit 1; }

$(HANDOFF_DIR)/$(DESIGN)_$(1).lib: $(HANDOFF_WORK)/$(DESIGN)_$(1).raw.lib $(HANDOFF_WORK)/lane_window.tcl
	tclsh $(HANDOFF_WORK)/lane_window.tcl $$< $$@ $(LANE_WINDOW_NS) $(LANE_CLOCK) $(LANE_PORTS) \
	  > $(HANDOFF_WORK)/lane_window_$(1).log 2>&1 || { cat $(HANDOFF_WORK)/lane_window_$(1).log; exit 1; }
	cat $(HANDOFF_WORK)/lane_window_$(1).log

$(HANDOFF_WORK)/model_check_$(1).txt: $(HANDOFF_DIR)/$(DESIGN)_$(1).lib $(HANDOFF_WORK)/model_check.tcl
	MODEL=$$< WRAPPER=$(HANDOFF_WORK)/model_check_$(1).v LOAD=$(CHECK_LOAD) \
	WINDOW=$(LANE_WINDOW_NS) LANE_CLOCK=$(LANE_CLOCK) LANE_PORTS="$(LANE_PORTS)" \
	sta -no_init -no_splash -exit $(HANDOFF_WORK)/model_check.tcl > $$@.log 2>&1 \
	|| { tail -20 $$@.log; exit 1; }
	mv $$@.log $$@
	cat $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_model,$(corner))))

# The fast model must launch its outputs earlier than the typical, and the
# typical earlier than the slow
$(HANDOFF_WORK)/clock_to_output.txt: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK)/model_check_$(corner).txt)
	for corner in $(VIEW_CORNERS); do \
	  echo "$$corner $$(awk '/^clock_to_output/ { print $$2, $$3 }' $(HANDOFF_WORK)/model_check_$$corner.txt)"; \
	done > $@
	cat $@
	sort -k3 -g -r $@ | awk '{ print $$1 }' | tr '\n' ' ' | grep -qx '$(VIEW_CORNERS) ' \
	|| { echo "clock-to-output does not fall from the slow to the fast model"; exit 1; }

define TIMING_MODEL_TCL
read_db $::env(DATABASE)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

write_timing_model -library_name $::env(LIBRARY) -cell_name $::env(DESIGN) $::env(MODEL)
endef

# The lanes' checks against rx_fclk are raised to the lane window, so that
# the chip is held to deliver the window at the pins, as the interface asks.
# A check of the layout's own that needs more than the window stays as it is.
define LANE_WINDOW_TCL
lassign $argv source_file target_file window clock
set lane_ports [lrange $argv 4 end]

set source [open $source_file]
set lines [split [read $source] \n]
close $source

set depth 0
set pin ""
set pin_depth -1
set timing_depth -1
set related ""
set type ""
set found {}
set own {}
set kept 0
set result {}
foreach line $lines {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    set pin $name
    set pin_depth $depth
    if {[regsub {\[\d+\]$} $pin ""] in $lane_ports} { dict set found $pin {} }
  } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
    set timing_depth $depth
    set related ""
    set type ""
  }
  regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related
  regexp {timing_type\s*:\s*(\S+)\s*;} $line -> type

  set lane [dict exists $found $pin]
  set check [regexp {^(setup|hold)_(rising|falling)$} $type -> role edge]
  if {$lane && $timing_depth >= 0 && $related eq $clock && $check
      && [regexp {^(\s*(?:values\s*\()?")([-0-9.eE,]+)(".*)$} $line -> head numbers tail]} {
    dict set found $pin $type 1
    set raised {}
    foreach number [split $numbers ,] {
      if {![dict exists $own $role] || $number > [dict get $own $role]} { dict set own $role $number }
      if {$number > $window} { incr kept }
      lappend raised [expr {max($number, $window)}]
    }
    set line "$head[join $raised ,]$tail"
  }
  if {[regexp {^\s*comment\s*:\s*""\s*;} $line]} {
    set line "  comment : \"Checks of [join $lane_ports { and }] against $clock carry the lane window ($window ns)\";"
  }
  lappend result $line

  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth <= $timing_depth} { set timing_depth -1 }
  if {$depth <= $pin_depth} {
    set pin ""
    set pin_depth -1
  }
}

# Every lane pin has both checks at both edges
if {![dict size $found]} { error "lane window: no pin of $lane_ports in the model" }
dict for {pin types} $found {
  if {[dict size $types] != 4} { error "lane window: $pin has only {[dict keys $types]} against $clock" }
}

set target [open $target_file w]
puts -nonewline $target [join $result \n]
close $target
puts "lane window: [dict size $found] pins, setup and hold at both edges of $clock raised to $window ns"
puts "lane window: the layout needs at most [dict get $own setup] ns setup and [dict get $own hold] ns hold"
if {$kept} { puts "lane window: $kept table entries need more than the window and are kept" }
endef

# The model is read back as a cell under a wrapper of its own ports. Each
# lane pin needs setup and hold at both clock edges, none of them inside the
# window, and the clock-to-output of err_tdata[0] is reported for the
# comparison between corners.
define MODEL_CHECK_TCL
read_liberty $::env(MODEL)
set cell [get_lib_cells */*]
if {[llength $cell] != 1} { error "model check: [llength $cell] cells in $::env(MODEL)" }

set ports [$cell liberty_port_iterator]
set names {}
set declarations {}
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} continue
  set name [get_name $port]
  set range ""
  if {[$port is_bus]} {
    set indices {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [get_name [$members next]] -> index
      lappend indices $index
    }
    $members finish
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend names $name
  lappend declarations "  [get_property $port direction] $range$name;"
}
$ports finish

set wrapper [open $::env(WRAPPER) w]
puts $wrapper "module model_check ([join $names {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  [get_name $cell] u_block ([join [lmap name $names {format {.%s(%s)} $name $name}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $::env(WRAPPER)
link_design model_check
set_load $::env(LOAD) [all_outputs]

proc arc_value {edge arc} {
  set values [lsearch -all -inline -not -exact [split [$edge arc_delay_strings $arc 0 3] " :"] ""]
  tcl::mathfunc::max {*}$values
}

# Lane checks
set window $::env(WINDOW)
set first_lane "u_block/[lindex $::env(LANE_PORTS) 0]\[0\]"
set clock_pin [get_pins u_block/$::env(LANE_CLOCK)]
set lane_names [lsort -unique [lmap pin [get_pins [lmap port $::env(LANE_PORTS) {string cat u_block/$port}]] {get_full_name $pin}]]
set lane_pins [lmap name $lane_names {get_pins $name}]
set failures 0
foreach pin $lane_pins {
  set kinds {}
  foreach edge [concat {*}[get_timing_edges -from $clock_pin -to $pin]] {
    foreach arc [$edge timing_arcs] {
      set value [arc_value $edge $arc]
      dict set kinds "[$edge role] [$arc from_edge]" 1
      if {$value < $window - 1e-6} { incr failures }
      if {[get_full_name $pin] eq $first_lane} {
        puts [format "lane   %-13s %-5s clock %s data %s  %6.3f ns" [get_name [$pin port]] [$edge role] \
                [$arc from_edge] [$arc to_edge] $value]
      }
    }
  }
  if {[lsort [dict keys $kinds]] ne {{hold ^} {hold v} {setup ^} {setup v}}} {
    puts "lane [get_full_name $pin]: checks [dict keys $kinds]"
    incr failures
  }
}
if {$failures} { error "model check: $failures lane checks missing or inside the window" }
puts "lanes: [llength $lane_pins] pins with setup and hold at both edges of $::env(LANE_CLOCK), none under $window ns"

# Clock-to-output
set output_pin [get_pins {u_block/err_tdata[0]}]
set latest 0
foreach edge [concat {*}[get_timing_edges -to $output_pin]] {
  if {[$edge role] ne "Reg Clk to Q"} continue
  foreach arc [$edge timing_arcs] {
    set value [arc_value $edge $arc]
    puts [format "output %-13s clock %s %s data %s  %6.3f ns" [get_name [$output_pin port]] \
            [get_name [[[$edge from] pin] port]] [$arc from_edge] [$arc to_edge] $value]
    set latest [expr {max($latest, $value)}]
  }
}
if {$latest <= 0} { error "model check: err_tdata\[0\] has no clock-to-output arc" }
puts "clock_to_output err_tdata\[0\] $latest"
endef
