# ============================================================================
# capture_report.tcl : slack and skew of each lane's capture registers
# ============================================================================

set report [file rootname [file tail [info script]]]
source [file join [file dirname [info script]] clock_common.tcl]

load_layout
report_heading "Lane capture"

# Budgets of the lane window, in ns
set skew_low  -0.4
set skew_high  0.15

# Lanes in the order of the capture registers' index, {rx_v, rx_d}
set lanes {}
for {set bit 0} {$bit < 20} {incr bit} {
  lappend lanes "rx_d\[$bit\]"
}
lappend lanes rx_v
foreach clock {rx_fclk rx_fclk_pin} {
  if {![llength [get_clocks -quiet $clock]]} {
    report_stop "the SDC creates no clock $clock, so the lanes are not timed in this mode"
  }
}

# Setup and hold slack from each lane port to its registers, with the SDC's
# derates and uncertainty
set rows {}
foreach lane $lanes index [lsort -integer [lsearch -all $lanes *]] {
  if {![llength [get_ports -quiet $lane]]} {
    report_stop "no port $lane"
  }
  foreach edge {rise fall} {
    set register [get_cells -quiet "u_capture.capture_${edge}\[$index\]*"]
    if {[llength $register] != 1} {
      report_stop "no single capture register for $lane on the $edge edge"
    }
    set name [get_full_name $register]
    set slacks {}
    foreach delay {max min} {
      set ends [find_timing_paths -to [get_pins $name/D] -path_delay $delay -group_path_count 4]
      if {![llength $ends]} {
        report_stop "no timed path to $name/D"
      }
      foreach end $ends {
        if {[get_full_name [get_property $end startpoint]] ne $lane} {
          report_stop "a path to $name/D starts at [get_full_name [get_property $end startpoint]], not at $lane"
        }
      }
      lappend slacks [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
    }
    lappend rows [list $lane $edge $name {*}$slacks]
  }
}

# Data-to-clock skew, the data's delay from its port to D less the clock's
# from the rx_fclk port to the register, both without the derates
unset_timing_derate
puts [format "Budgets: setup and hold slack at least 0, skew from %.3f to %.3f ns" $skew_low $skew_high]
puts ""
puts [format "%-9s %-5s %9s %9s %11s %11s  %s" Lane Edge Setup Hold "Skew early" "Skew late" Result]
puts [string repeat - 66]
set failures 0
foreach row $rows {
  lassign $row lane edge name setup hold
  if {[catch {
    lassign [port_delay [get_pins $name/D] $lane rx_fclk_pin] data_early data_late
    lassign [clock_pin_latency [get_pins $name/CLK] rx_fclk] clock_early clock_late
  } message]} {
    report_stop $message
  }
  set skew_early [expr {$data_early - $clock_late}]
  set skew_late  [expr {$data_late - $clock_early}]

  set misses {}
  if {$setup < 0} {
    lappend misses setup
  }
  if {$hold < 0} {
    lappend misses hold
  }
  if {$skew_early < $skew_low} {
    lappend misses "skew below $skew_low"
  }
  if {$skew_late > $skew_high} {
    lappend misses "skew above $skew_high"
  }
  if {[llength $misses]} {
    incr failures
  }
  puts [format "%-9s %-5s %9.3f %9.3f %11.3f %11.3f  %s" $lane $edge $setup $hold $skew_early $skew_late \
    [expr {[llength $misses] ? "FAIL ([join $misses {, }])" : "pass"}]]
}

puts ""
if {$failures} {
  puts "capture_report: FAIL, $failures of [llength $rows] lane edges out of budget"
  exit 1
}
puts "capture_report: PASS, [llength $rows] lane edges within budget"
