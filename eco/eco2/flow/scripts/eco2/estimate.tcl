# ============================================================================
# estimate.tcl : pre-route estimate of the ECO's spare-cell paths
# ============================================================================

foreach name {LIBS LEF_FILES DEF SDC CORNER RC_FILE CELLS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "eco2_estimate: FAIL, $name is not set"
    exit 1
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Wires of every net from the placement, as the flow estimates them before
# routing, since the touched nets have no wire yet
source $::env(RC_FILE)
estimate_parasitics -placement

foreach cell $::env(CELLS) {
  set output [lindex [get_pins -of_objects [get_cells $cell] -filter "direction == output"] 0]
  set net [get_nets -of_objects $output]
  set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
  set slew [get_property $output slew_max]
  puts [format "eco2_estimate: %s %s: %s drives %d pins, slew %.3f ns" \
    $::env(CORNER) $cell [get_full_name $net] $loads $slew]
  report_net -digits 3 [get_full_name $net]
}
foreach cell $::env(CELLS) {
  report_checks -through [get_cells $cell] -path_delay max -fields {slew cap} -digits 3
  report_checks -through [get_cells $cell] -path_delay min -fields {slew cap} -digits 3
}
puts [format "eco2_estimate: %s worst setup %+.3f ns, worst hold %+.3f ns" $::env(CORNER) \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
