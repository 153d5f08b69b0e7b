# ============================================================================
# clock_slew.tcl : slew at every pin of the clock trees
# ============================================================================

set report [file rootname [file tail [info script]]]
source [file join [file dirname [info script]] clock_common.tcl]

# Slew limits as the SDC sets them, {clock_path data_path value objects}
# The SDC's set_max_transition is recorded on its way to the timer.
set slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global slew_limits
  set clock_path [expr {"-clock_path" in $args}]
  set data_path  [expr {"-data_path" in $args}]
  set words [lsearch -all -inline -not -regexp $args {^-(clock_path|data_path|rise|fall)$}]
  lappend slew_limits [list $clock_path $data_path [lindex $words 0] [lrange $words 1 end]]
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

load_layout
report_heading "Clock tree slew"

# The SDC's limit on a clock's tree: the lowest of those set on the clock or
# on the design, for clock paths or for all paths
proc clock_limit {clock} {
  global slew_limits
  set design [current_design]
  set limit ""
  foreach entry $slew_limits {
    lassign $entry clock_path data_path value objects
    if {$data_path} continue
    set names {}
    foreach object $objects {
      foreach item $object {
        lappend names [expr {$item eq $design ? $design : [get_full_name $item]}]
      }
    }
    if {$clock ni $names && $design ni $names} continue
    if {$limit eq "" || $value < $limit} {
      set limit $value
    }
  }
  return $limit
}

# Cells the clock passes through: buffers, inverters, delay buffers, the
# scan clock muxes and the clock gates
set passing {*__clkbuf_* *__buf_* *__clkinv_* *__inv_* *__clkdlybuf* *__dlygate* *__mux2_* *__mux2i_* *__sdlclkp_* *__dlclkp_*}
proc passes {cell} {
  global passing
  set name [get_property $cell ref_name]
  foreach pattern $passing {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Every pin from each clock's source to its register and macro clock pins
proc tree_pins {clock} {
  set seen [dict create]
  set todo [get_property [get_clocks $clock] sources]
  set pins {}
  while {[llength $todo]} {
    set pin [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    lappend pins $pin
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {![llength $net]} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load_name [get_full_name $load]
      if {[dict exists $seen $load_name]} continue
      set cell [get_cells -of_objects $load]
      if {![passes $cell] || [get_property $load is_register_clock]} {
        dict set seen $load_name 1
        lappend pins $load
        continue
      }
      lappend todo $load
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend todo $output
      }
    }
  }
  return $pins
}

puts [format "%-10s %7s %9s %9s %7s  %-48s %s" Clock Pins "Worst" Limit Over "Worst pin" Result]
puts [string repeat - 106]
set failures 0
set overs {}
foreach clock [get_clocks *] {
  if {![llength [get_property $clock sources]]} continue
  set name  [get_full_name $clock]
  set limit [clock_limit $name]
  set pins  [tree_pins $name]
  if {[llength $pins] < 2} {
    report_stop "clock $name reaches no cell from its source"
  }
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      report_stop "no slew at [get_full_name $pin]"
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
      incr over
      lappend overs [format "  %-10s %-60s %.3f" $name [get_full_name $pin] $slew]
    }
  }
  set result [expr {$limit eq "" ? "no limit" : ($over ? "FAIL" : "pass")}]
  if {$over} {
    incr failures
  }
  puts [format "%-10s %7d %9.3f %9s %7d  %-48s %s" $name [llength $pins] $worst \
    [limit_text $limit] $over $worst_pin $result]
}

if {[llength $overs]} {
  puts ""
  puts "Pins over the limit"
  foreach line [lrange $overs 0 49] {
    puts $line
  }
  if {[llength $overs] > 50} {
    puts "  ... [expr {[llength $overs] - 50}] more"
  }
}

puts ""
if {$failures} {
  puts "clock_slew: FAIL, [llength $overs] clock pin(s) over the SDC's limit"
  exit 1
}
puts "clock_slew: PASS"
