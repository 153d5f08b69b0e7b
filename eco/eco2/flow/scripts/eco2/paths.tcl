# ============================================================================
# paths.tcl : slack of every path through the ECO's registers
# ============================================================================

foreach name {LIBS ODB SPEF SDC MODE CORNER REGISTERS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "eco2_paths: FAIL, $name is not set"
    exit 1
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $::env(SDC)

# Worst path to each end, by direction and check
proc ends_through {side args} {
  set ends [dict create]
  foreach path [sta::find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint {*}$args] {
    set end [get_full_name [$path pin]]
    set slack [expr {[$path slack] * 1e9}]
    if {![dict exists $ends $end] || $slack < [dict get $ends $end]} {
      dict set ends $end $slack
    }
  }
  return $ends
}

set failures 0
foreach register $::env(REGISTERS) {
  set cells [get_cells -quiet $register]
  if {[llength $cells] != 1} {
    puts "eco2_paths: FAIL, $register matches [llength $cells] cells"
    incr failures
    continue
  }
  set name [get_full_name $cells]
  foreach {direction pin} {from Q to D} {
    set point [get_pins $name/$pin]
    set option [expr {$direction eq "from" ? "-through" : "-to"}]
    set setup [ends_through max $option $point]
    set hold  [ends_through min $option $point]
    if {[dict size $setup] == 0} {
      puts "eco2_paths: FAIL, no timed path $direction $name/$pin"
      incr failures
    }
    foreach end [lsort [dict keys $setup]] {
      set hold_slack [expr {[dict exists $hold $end] ? [format %+.3f [dict get $hold $end]] : "-"}]
      puts [format "eco2_paths: %-5s %-2s %-4s %-48s %-60s setup %+.3f hold %s" \
        $::env(MODE) $::env(CORNER) $direction $name $end [dict get $setup $end] $hold_slack]
    }
  }
}
# Slew and load at the output of each cell of the change
if {[info exists ::env(CELLS)]} {
  foreach cell $::env(CELLS) {
    set output [lindex [get_pins -quiet -of_objects [get_cells -quiet $cell] -filter "direction == output"] 0]
    if {$output eq ""} {
      puts "eco2_paths: FAIL, no output of $cell"
      incr failures
      continue
    }
    set net [get_nets -of_objects $output]
    puts [format "eco2_paths: %-5s %-2s cell %-20s %-18s slew %.3f ns, %d loads" $::env(MODE) $::env(CORNER) \
      $cell [get_full_name $net] [get_property $output slew_max] \
      [llength [get_pins -of_objects $net -filter "direction == input"]]]
    report_net -digits 4 [get_full_name $net]
  }
}

if {$failures} {
  puts "eco2_paths: FAIL, $failures faults"
  exit 1
}
puts "eco2_paths: done"
