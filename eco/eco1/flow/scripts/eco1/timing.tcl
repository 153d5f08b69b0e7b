# ============================================================================
# timing.tcl : setup and hold of one mode at ss and ff
# ============================================================================

foreach name {DATABASE SPEF_SS SPEF_FF SLOW_LIB_FILES FAST_LIB_FILES MODE MODE_SDC} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "eco1_timing: FAIL, $name is not set"
    exit 1
  }
}

define_corners ss ff
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner ss $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $library
}
read_db $::env(DATABASE)
read_spef -corner ss $::env(SPEF_SS)
read_spef -corner ff $::env(SPEF_FF)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

foreach corner {ss ff} {
  puts [format "eco1_timing: %s %s: setup %+.3f ns, hold %+.3f ns, setup TNS %.3f ns" \
    $::env(MODE) $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] \
    [total_negative_slack -max -corner $corner]]
}
report_checks -path_delay max -group_path_count 3 -format end -digits 3
report_checks -path_delay min -group_path_count 3 -format end -digits 3
