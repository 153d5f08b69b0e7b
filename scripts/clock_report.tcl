# ============================================================================
# clock_report.tcl : clock skew and insertion against the targets
# ============================================================================

set report [file rootname [file tail [info script]]]
source [file join [file dirname [info script]] clock_common.tcl]

load_layout
report_heading "Clock skew and insertion"

# Targets of the specification, in ns
# A group is judged only where the mode creates all its clocks. Sinks are
# register and macro clock pins, and a pattern narrows them by instance.
set targets {
  clk_core         {clk_core}          *                   0.7  3.5
  clk_cfg          {clk_cfg}           *                   0.7  3.5
  clk_core+clk_cfg {clk_core clk_cfg}  *                   0.7  3.5
  rx_fclk          {rx_fclk}           *                   0.5  3.0
  rx_fclk_capture  {rx_fclk}           u_capture.capture_* {}   2.0
}

# Skew and insertion are properties of the tree, so they are read without
# the SDC's derates, which the slack reports carry.
unset_timing_derate

# Latency of every sink of each clock
# Clock gates take the clock at a register pin too, but they drive a clock
# and so are no sink.
set latencies [dict create]
foreach clock [get_clocks *] {
  if {![llength [get_property $clock sources]]} continue
  set name [get_full_name $clock]
  dict set latencies $name {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set driving 0
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set driving 1
      }
    }
    if {$driving} continue
    if {[catch {clock_pin_latency $pin $name} times]} {
      report_stop $times
    }
    dict lappend latencies $name [list [get_full_name $pin] {*}$times]
  }
  if {![llength [dict get $latencies $name]]} {
    report_stop "clock $name reaches no register"
  }
}

# Clocks without a target of their own are reported alone
set judged {}
foreach {group clocks pattern skew_limit insertion_limit} $targets {
  lappend judged {*}$clocks
}
dict for {name sinks} $latencies {
  if {$name ni $judged} {
    lappend targets $name [list $name] * {} {}
  }
}

puts [format "%-17s %6s %9s %9s %7s %7s %9s %7s  %s" Group Sinks Earliest Latest Skew Limit Insertion Limit Result]
puts [string repeat - 90]
set failures 0
set extremes {}
foreach {group clocks pattern skew_limit insertion_limit} $targets {
  set missing 0
  foreach clock $clocks {
    if {![dict exists $latencies $clock]} {
      set missing 1
    }
  }
  if {$missing} continue

  set sinks {}
  foreach clock $clocks {
    foreach sink [dict get $latencies $clock] {
      if {[string match $pattern [lindex $sink 0]]} {
        lappend sinks $sink
      }
    }
  }
  if {![llength $sinks]} {
    report_stop "no sink of $clocks matches $pattern"
  }
  set earliest [lindex [lsort -real -index 1 $sinks] 0]
  set latest   [lindex [lsort -real -index 2 $sinks] end]
  set minimum  [lindex $earliest 1]
  set maximum  [lindex $latest 2]
  set skew     [expr {$maximum - $minimum}]

  set result pass
  if {$skew_limit ne "" && $skew > $skew_limit} {
    set result FAIL
  }
  if {$insertion_limit ne "" && $maximum > $insertion_limit} {
    set result FAIL
  }
  if {$skew_limit eq "" && $insertion_limit eq ""} {
    set result "no target"
  }
  if {$result eq "FAIL"} {
    incr failures
  }
  puts [format "%-17s %6d %9.3f %9.3f %7.3f %7s %9.3f %7s  %s" $group [llength $sinks] $minimum $maximum $skew \
    [limit_text $skew_limit] $maximum \
    [limit_text $insertion_limit] $result]
  lappend extremes $group [lindex $earliest 0] [lindex $latest 0]
}

puts ""
puts "Earliest and latest sinks"
foreach {group earliest latest} $extremes {
  puts [format "  %-17s %s" $group $earliest]
  puts [format "  %-17s %s" "" $latest]
}

puts ""
if {$failures} {
  puts "clock_report: FAIL, $failures group(s) over their limits"
  exit 1
}
puts "clock_report: PASS"
