# ============================================================================
# capture_hold.tcl : hold in scan capture cycles at one corner
# ============================================================================

# A capture cycle runs with scan_mode at 1 and scan_en at 0, so every tree is
# clocked by scan_clk while the registers take their functional inputs. Neither
# sign-off mode times that case, so this script reads the routed layout and its
# extracted parasitics with the shift constraints, releases scan_en to 0 and
# fails on any negative hold slack.

foreach name {LIBS ODB SPEF SDC CORNER} {
  if {![info exists ::env($name)]} {
    puts "capture_hold: FAIL, $name is not set"
    exit 1
  }
}
foreach file [list $::env(ODB) $::env(SPEF) $::env(SDC) {*}$::env(LIBS)] {
  if {![file readable $file]} {
    puts "capture_hold: FAIL, cannot read $file"
    exit 1
  }
}

# Layout and parasitics
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

# Capture constraints
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_case_analysis 0 [get_ports scan_en]

# Result
set slack [sta::worst_slack_cmd min]
set ends  [llength [sta::find_timing_paths -path_delay min -group_path_count 1000000 -slack_max 0]]
report_checks -path_delay min -group_path_count 3 -digits 3
puts [format "capture_hold %s: worst hold slack %.3f ns, %d endpoints below zero" \
  $::env(CORNER) [expr {$slack * 1e9}] $ends]
if {$slack < 0} {
  puts "capture_hold: FAIL"
  exit 1
}
puts "capture_hold: PASS"
