# ============================================================================
# eco.tcl : timing repair on the routed, extracted layout
# ============================================================================

set rc_rules(ss) $::env(ECO_RULES_SLOW)
set rc_rules(ff) $::env(ECO_RULES_FAST)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set slew_margin  $::env(ECO_SLEW_MARGIN)
set work_dir     $::env(ECO_DIR)
file mkdir $work_dir

# ----------------------------------------------------------------------------
# Step 1: routed database, both corners, functional SDC with scan free
# ----------------------------------------------------------------------------
define_corners ss ff
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner ss $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $library
}
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------------
# Step 2: extraction and timing before the repair
# ----------------------------------------------------------------------------
# The kit's extraction rules know no via resistance, so each cut gets the
# kit's figure per cut (ohm).
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [$tech findLayer $layer] setResistance $ohms
}

proc extract_corners {label} {
  global rc_rules work_dir
  foreach corner {ss ff} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rc_rules($corner)
    write_spef $work_dir/${label}_$corner.spef
    read_spef -corner $corner $work_dir/${label}_$corner.spef
  }
}

proc slew_misses {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

proc timing_summary {label} {
  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  set tns   [total_negative_slack -max]
  set slews [slew_misses]
  puts [format "eco: %s: setup %+.3f ns, TNS %.3f ns, hold %+.3f ns, slew and load misses %d" \
    $label $setup $tns $hold $slews]
  return [list $setup $hold $slews]
}

# The port budgets count from the mean clock arrival on the extracted tree,
# so the SDC is read once the parasitics are in.
extract_corners before
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
lassign [timing_summary before] setup_before hold_before slews_before
report_checks -path_delay max -group_path_count 3 -format end -digits 3
report_checks -path_delay min -group_path_count 3 -format end -digits 3

# ----------------------------------------------------------------------------
# Step 3: repair of what misses the margins
# ----------------------------------------------------------------------------
# Each cell's master and each net's pins are noted first, so that the cells
# and nets that the repair touches can be found afterwards.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

# Fill and decap cells
# The decap cells are core cells to the database, not fillers, so they are
# taken out by name with the fill cells, or repair would find no free site.
set fill_masters $::env(FILL_CELLS)
set masters_before [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} continue
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

remove_fillers
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental

# Each repair changes only what misses its margin. Setup repair keeps the
# logic and leaves the clock trees alone.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -hold_missed_only

# Diodes at the SRAM inputs
# The SRAM views carry only an assumed gate area, and the sign-off antenna
# check has found a long met3 wire at an SRAM input that the router's own
# check passed. Each SRAM input other than a clock therefore gets a diode of
# its own, fixed on the free site nearest the pin, which for a pin on the
# side of a macro lies beyond the 20 um halo. Left to legalization, one
# diode went 480 um from its pin to the far side of the SRAM, and the wire
# round the macro missed the slew limit.
source [file join [file dirname [info script]] sites.tcl]
set taken [taken_sites $block]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set dbu [$block getDbUnitsPerMicron]
set diodes 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    if {[string match clk* [[$iterm getMTerm] getName]]} continue
    set diode [odb::dbInst_create $block $diode_master sram_diode_$diodes]
    [$diode findITerm DIODE] connect $net
    set pin [$iterm getBBox]
    place_near $block $diode [expr {[$pin xCenter] / double($dbu)}] [expr {[$pin yCenter] / double($dbu)}] 0 40
    incr diodes
  }
}
puts "eco: SRAM input diodes: $diodes"

# ----------------------------------------------------------------------------
# Step 4: legalization of new and resized cells only
# ----------------------------------------------------------------------------
set added   {}
set resized {}
set kept    {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    lappend added $inst
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend kept $inst
  }
}
set removed [expr {[dict size $masters_before] - ([llength [$block getInsts]] - [llength $added])}]
puts "eco: cells added: [lmap inst $added {list [$inst getName] [[$inst getMaster] getName]}]"
puts "eco: cells resized: [lmap inst $resized {list [$inst getName] [dict get $masters_before [$inst getName]] [[$inst getMaster] getName]}]"

foreach inst $kept {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Step 5: incremental routing of the touched nets
# ----------------------------------------------------------------------------
# A net is touched where its pins changed, or where one of its cells was
# added, resized or moved. Its wires are destroyed and routed again.
set moved_cells [concat $added $resized]
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst $moved_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: nets rerouted: [dict keys $touched]"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set route_report $work_dir/eco_route_drc.rpt
file delete $route_report
if {[dict size $touched] > 0} {
  detailed_route -output_drc $route_report -verbose 1
  if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $route_report -verbose 1
  }
  if {[file size $route_report] > 0} {
    error "eco: detailed routing left violations, see $route_report"
  }
  if {[check_antennas]} {
    error "eco: antenna violations remain after repair"
  }
}

# ----------------------------------------------------------------------------
# Step 6: fillers, supplies and timing after the repair
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {[dict size $touched] > 0} {
  extract_corners after
}
lassign [timing_summary after] setup_after hold_after slews_after
report_checks -path_delay max -group_path_count 3 -format end -digits 3
report_checks -path_delay min -group_path_count 3 -format end -digits 3

write_db $::env(ECO_OUTPUT)

puts "eco: [llength $added] cells added, [llength $resized] resized, $removed removed, [dict size $touched] nets rerouted"
puts [format "eco: summary: setup %+.3f -> %+.3f ns, hold %+.3f -> %+.3f ns, slew misses %d -> %d, %d added, %d resized, %d nets rerouted" \
  $setup_before $setup_after $hold_before $hold_after $slews_before $slews_after \
  [llength $added] [llength $resized] [dict size $touched]]
