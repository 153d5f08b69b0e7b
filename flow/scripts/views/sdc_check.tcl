# ============================================================================
# sdc_check.tcl : hand-off SDC timed against the sign-off figures
# ============================================================================

foreach name {NETLIST LIB_FILES SPEF_FILE SDC_FILE DESIGN GRADE GRADE_CLOCKS MODE CORNER SETUP_SLACK HOLD_SLACK TOLERANCE_PCT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "sdc check: FAIL $name is not set"
    exit 1
  }
}
foreach file [concat $::env(LIB_FILES) [list $::env(NETLIST) $::env(SPEF_FILE) $::env(SDC_FILE)]] {
  if {![file readable $file]} {
    puts "sdc check: FAIL cannot read $file"
    exit 1
  }
}
set label "grade $::env(GRADE) $::env(MODE) $::env(CORNER)"
set failures 0

# Spare prefix of the layout settings
set repo        [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]]
set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "$repo/flow/config.mk"}]
set rule        "print-%:\n\t@echo \$(\$*)\n"
if {[catch {exec make --no-print-directory -s -f $config_file -f - print-SPARE_PREFIX << $rule} spare_prefix]
    || [string trim $spare_prefix] eq ""} {
  puts "sdc check: FAIL no SPARE_PREFIX in $config_file"
  exit 1
}
set spare_prefix [string trim $spare_prefix]

proc fail {text} {
  global failures label
  incr failures
  puts "sdc check: $label: FAIL $text"
}

# Every warning of a step is a miss: an object that is not in the netlist,
# a net of the parasitics that it lacks, a line that cannot be read
proc quiet {step script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  set warnings [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} $text]
  if {$failed} { lappend warnings $message }
  if {[llength $warnings]} {
    fail "$step: [llength $warnings] warnings"
    foreach warning [lrange $warnings 0 9] { puts "    $warning" }
  }
}

# ============================================================================
# Design, parasitics and constraints
# ============================================================================

quiet liberty {
  foreach library $::env(LIB_FILES) { read_liberty $library }
}
quiet netlist {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}
quiet parasitics { read_spef $::env(SPEF_FILE) }
quiet constraints { read_sdc $::env(SDC_FILE) }

# Analysis as at sign-off
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ============================================================================
# Clocks of the grade
# ============================================================================

# The constraints as the timer holds them, one statement a line
set written [file tempfile written_file .sdc]
close $written
write_sdc -no_timestamp -digits 6 $written_file
set channel [open $written_file]
set written_text [read $channel]
close $channel
file delete $written_file
set written_statements [split [regsub -all {\\\n\s*} $written_text " "] \n]

# Setup uncertainty of each clock on its own
set uncertainties {}
foreach statement $written_statements {
  if {[regexp {^set_clock_uncertainty(?:\s+-(setup|hold))?\s+(\S+)\s+(\w+)\s*$} $statement -> side value clock]
      && $side ne "hold"} {
    dict set uncertainties $clock $value
  }
}

# Each clock of the mode in the grade's limits, with its period and setup
# uncertainty, and no other clock on a port
set listed {}
foreach {name period uncertainty} $::env(GRADE_CLOCKS) {
  dict set listed $name 1
  set clock [get_clocks -quiet $name]
  if {![llength $clock]} {
    fail "clock $name of the grade is missing"
    continue
  }
  set own_period [sta::time_sta_ui [$clock period]]
  set own_uncertainty [expr {[dict exists $uncertainties $name] ? [dict get $uncertainties $name] : 0.0}]
  if {abs($own_period - $period) > 1e-4} {
    fail [format "clock %s: period %.4f ns, the grade's %.4f ns" $name $own_period $period]
  } elseif {abs($own_uncertainty - $uncertainty) > 1e-4} {
    fail [format "clock %s: setup uncertainty %.5f ns, the grade's %.5f ns" $name $own_uncertainty $uncertainty]
  } else {
    puts [format "sdc check: %s: clock %-9s %8.4f ns, setup uncertainty %.5f ns" $label $name $own_period $own_uncertainty]
  }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![dict exists $listed [get_name $clock]]} {
    fail "clock [get_name $clock] is not a clock of the grade's mode"
  }
}

# ============================================================================
# Crossing bounds
# ============================================================================

# A path delay from one clock to another bounds a crossing, and must not
# exceed the shorter period of the two, so that the bits of a Gray value
# arrive within one cycle of the reading clock at this grade.
proc clock_names {text} {
  if {[regexp {get_(?:pins|ports|cells|nets)\M} $text]} { return {} }
  concat {*}[lmap {- names} [regexp -all -inline {get_clocks \{([^\}]*)\}} $text] {set names}]
}

set crossings 0
foreach statement $written_statements {
  if {![regexp {^set_max_delay\s+(.*)\s+(\S+)$} $statement -> options bound]} continue
  set ends {}
  foreach part [split [regsub -all {(?:^|\s)-(?:rise_|fall_)?(from|through|to)\s} $options "\n\\1 "] \n] {
    if {[regexp {^(from|to) (.*)$} $part -> side objects]} { dict set ends $side [clock_names $objects] }
  }
  if {![dict exists $ends from] || ![dict exists $ends to]} continue
  set sources [dict get $ends from]
  set targets [dict get $ends to]
  if {![llength $sources] || ![llength $targets]} continue
  foreach source $sources {
    foreach target $targets {
      incr crossings
      set limit [sta::time_sta_ui [expr {min([[get_clocks $source] period], [[get_clocks $target] period])}]]
      set line [format "crossing %s to %s: bound %.4f ns, shorter period %.4f ns" $source $target $bound $limit]
      if {$bound > $limit + 1e-4} {
        fail $line
      } else {
        puts "sdc check: $label: $line"
      }
    }
  }
}

# A mode of several clocks has crossings to bound
if {!$crossings && [dict size $listed] > 1} {
  fail "no crossing bound between clocks"
} elseif {!$crossings} {
  puts "sdc check: $label: no crossing between clocks"
}

# ============================================================================
# Unconstrained endpoints
# ============================================================================

# The timer counts an endpoint as unconstrained where an exception of the SDC
# cuts every path into it. Such an endpoint is accepted where each of its
# startpoints is an input port that has a delay (the SDC then cuts it on
# purpose) or whose every path into it is bounded by a path delay (the
# asynchronous resets). An endpoint reached from a register, from a port
# without a delay and without a bound, or from no startpoint at all, is a
# fault.
proc listed {options} {
  sta::redirect_string_begin
  check_setup -verbose {*}$options
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} { lappend names $name }
  }
  return $names
}

proc bounded {port pin} {
  set ends [find_timing_paths -from $port -to $pin -unconstrained -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $ends]} { return 0 }
  foreach end $ends {
    if {[$end is_unconstrained]} { return 0 }
  }
  return 1
}

# A spare register's clock pin is tied low by its group's tie cell, so its
# pins have no clock and no required time. They are accepted where the
# register's name has the spare prefix and a tie cell drives every clock
# pin of it, and nowhere else.
proc tied_spare {name} {
  global spare_prefix
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} [string range $name 0 [expr {[string last / $name] - 1}]]]]
  if {![llength $cell] || ![string match "$spare_prefix*" [get_full_name $cell]]} {
    return 0
  }
  set clocks [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  foreach clock $clocks {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock] -filter "direction == output"]
    if {[llength $drivers] != 1
        || [get_property [get_cells -of_objects $drivers] ref_name] ne "sky130_fd_sc_hd__conb_1"} {
      return 0
    }
  }
  expr {[llength $clocks] > 0}
}

# Unclocked register pins
set spares 0
set unclocked {}
foreach name [listed -no_clock] {
  if {[tied_spare $name]} { incr spares } else { lappend unclocked $name }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] unclocked register pins"
  foreach name [lrange $unclocked 0 9] { puts "    $name" }
}

set undelayed {}
foreach name [listed -no_input_delay] { dict set undelayed $name 1 }
set open {}
set accepted 0
foreach name [listed -unconstrained_endpoints] {
  if {[tied_spare $name]} {
    incr spares
    continue
  }
  # An output port without a required time is never cut on purpose, and the
  # timer's fan-in search stops with a crash at one.
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  set starts [expr {[llength $pin] ? [get_fanin -to $pin -startpoints_only -flat] : {}}]
  set explained [llength $starts]
  if {!$explained} {
    lappend open $name
    continue
  }
  foreach start $starts {
    if {![$start is_top_level_port]} {
      set explained 0
    } elseif {[dict exists $undelayed [get_full_name $start]] && ![bounded $start $pin]} {
      set explained 0
    }
  }
  if {$explained} { incr accepted } else { lappend open $name }
}
if {[llength $open]} {
  fail "[llength $open] unconstrained endpoints"
  foreach name [lrange $open 0 9] { puts "    $name" }
} else {
  puts "sdc check: $label: no unconstrained endpoint ($accepted cut by the SDC from ports)"
}
if {$spares} {
  puts "sdc check: $label: $spares spare register pins ($spare_prefix*) accepted, since a tie cell holds their clocks"
}

# ============================================================================
# Worst slacks against sign-off
# ============================================================================

# The tolerance is a share of the period of the clock that captures the
# worst path, or of the shortest period where that path has no clock.
set periods [lmap clock [all_clocks] {$clock period}]
foreach {side word expected} [list max setup $::env(SETUP_SLACK) min hold $::env(HOLD_SLACK)] {
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    fail "$word: no timed path"
    continue
  }
  set worst [lindex $ends 0]
  set slack [sta::time_sta_ui [$worst slack]]
  set clock [$worst target_clk]
  set period [expr {$clock eq "NULL" ? [tcl::mathfunc::min {*}$periods] : [$clock period]}]
  set tolerance [expr {[sta::time_sta_ui $period] * $::env(TOLERANCE_PCT) / 100.0}]
  set clock_name [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
  set gap [expr {$slack - $expected}]
  set line [format "%-5s %8.4f ns at %s, sign-off %8.4f ns, apart %+.4f ns, allowed %.4f ns (%s)" \
              $word $slack [get_full_name [[$worst path] pin]] $expected $gap $tolerance $clock_name]
  if {abs($gap) > $tolerance} {
    fail $line
  } else {
    puts "sdc check: $label: $line"
  }
}

if {$failures} {
  puts "sdc check: $label: FAIL, $failures faults"
  exit 1
}
puts "sdc check: $label: PASS"
