# ============================================================================
# ci_checks.tcl : constraints, macros and supplies after global placement
# ============================================================================

set failures 0

proc fail {rule text} {
  global failures
  incr failures
  puts "ci_checks: FAIL $rule: $text"
}

# Examples of a failed rule, ten at most
proc list_some {items} {
  foreach item [lrange $items 0 9] {
    puts "    $item"
  }
  if {[llength $items] > 10} {
    puts "    ... [expr {[llength $items] - 10}] more"
  }
}

foreach name {DATABASE LIB_FILES SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ci_checks: FAIL inputs: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(LIB_FILES) [list $::env(DATABASE) $::env(SDC_FILE)]] {
  if {![file readable $file]} {
    puts "ci_checks: FAIL inputs: cannot read $file"
    exit 1
  }
}

# Spare prefix and revision cells of the layout settings
set repo        [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "$repo/flow/config.mk"}]
set rule        "print-%:\n\t@echo \$(\$*)\n"
foreach name {SPARE_PREFIX REVISION_CELLS} {
  if {[catch {exec make --no-print-directory -s -f $config_file -f - print-$name << $rule} value]
      || [string trim $value] eq ""} {
    puts "ci_checks: FAIL inputs: no $name in $config_file"
    exit 1
  }
  set setting($name) [string trim $value]
}

foreach liberty $::env(LIB_FILES) {
  read_liberty $liberty
}
read_db $::env(DATABASE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tie_master sky130_fd_sc_hd__conb_1

# Instance and pin of a name that the timer prints
proc split_pin {name} {
  set cut [string last / $name]
  list [string range $name 0 [expr {$cut - 1}]] [string range $name [expr {$cut + 1}] end]
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A spare register is a register of the spare prefix whose every clock pin
# is on a net that a tie cell drives. Its pins are the only unclocked
# register pins that the rules below accept.
proc tied_spare {name} {
  global block setting tie_master
  set inst [$block findInst [lindex [split_pin $name] 0]]
  if {$inst eq "NULL" || ![string match "$setting(SPARE_PREFIX)*" [$inst getName]]
      || ![[$inst getMaster] isSequential]} {
    return 0
  }
  set clocks 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    incr clocks
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || [[$driver getMaster] getName] ne $tie_master} {
      return 0
    }
  }
  expr {$clocks > 0}
}

# Whether a Liberty function, as the timer prints it (! * + ^), keeps its
# value when the input changes, with the held inputs at their levels and
# every other input free
proc ignores {function input held} {
  set names [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
  if {$function eq "" || [llength $names] == 0} {
    return 0
  }
  if {$input ni $names} {
    return 1
  }
  set free {}
  foreach name $names {
    if {$name ne $input && ![dict exists $held $name]} {
      lappend free $name
    }
  }
  set formula [string map {* && + ||} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$value(&)}]]

  for {set code 0} {$code < (1 << [llength $free])} {incr code} {
    array unset value
    array set value $held
    set bit 0
    foreach name $free {
      set value($name) [expr {($code >> $bit) & 1}]
      incr bit
    }
    set value($input) 0
    if {[catch {expr $formula} low]} {
      return 0
    }
    set value($input) 1
    if {[expr $formula] != $low} {
      return 0
    }
  }
  return 1
}

proc timer_pin {inst_name pin_name} {
  get_pins -quiet [string map {[ \\[ ] \\]} "$inst_name/$pin_name"]
}

# An input that the levels of revision tie cells on other inputs of the
# same cell block, whatever the cell's other inputs carry (u_cfg._1380_/A1
# beside A2 on a LO output). Each level is read from the timer, so either
# strap of a bit is accepted. A constant from any other cell is taken as
# free, so that it never hides behind a revision bit on the same gate.
proc revision_blocked {name} {
  global block setting
  lassign [split_pin $name] inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return 0
  }

  # Revision levels on the other inputs
  set held {}
  foreach iterm [$inst getITerms] {
    set input [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $input eq $pin_name} continue
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || ![string match $setting(REVISION_CELLS) [$driver getName]]} continue
    set side [timer_pin $inst_name $input]
    if {[llength $side] && [sta::pin_sim_logic_value $side] in {0 1}} {
      dict set held $input [sta::pin_sim_logic_value $side]
    }
  }
  if {[dict size $held] == 0} {
    return 0
  }

  # Outputs that ignore the input under those levels
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set output [timer_pin $inst_name [[$iterm getMTerm] getName]]
    if {[llength $output] == 0} {
      return 0
    }
    set port [get_property $output liberty_port]
    if {$port eq "" || ![ignores [get_property $port function] $pin_name $held]} {
      return 0
    }
    incr outputs
  }
  expr {$outputs > 0}
}

# ============================================================================
# Constraints
# ============================================================================

# Constraints that match nothing
# The SDC is read afresh here, so that every object it names is looked up in
# the placed netlist and each miss leaves a warning in the captured text.
redirect_string_begin
set sdc_failed [catch {read_sdc $::env(SDC_FILE)} sdc_error]
set sdc_messages [redirect_string_end]
set sdc_warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $sdc_messages]
if {$sdc_failed} {
  lappend sdc_warnings "read_sdc stopped: $sdc_error"
}
if {[llength $sdc_warnings] > 0} {
  fail sdc "[llength $sdc_warnings] warnings while reading [file tail $::env(SDC_FILE)]"
  list_some $sdc_warnings
} else {
  puts "ci_checks: ok   sdc: [file tail $::env(SDC_FILE)] read without a warning"
}

# Unconstrained endpoints and gaps in the constraints
# Several clocks on one register are left out, because the flow's SDC runs
# scan_clk beside the functional clocks through the clock muxes.
redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -no_clock \
  -unconstrained_endpoints -loops -generated_clocks
set setup_report [redirect_string_end]

set sections {}
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> heading]} {
    dict set sections $heading {}
  } elseif {[regexp {^\s+(\S.*)$} $line -> item] && [info exists heading]} {
    dict lappend sections $heading $item
  }
}

# check_setup takes an endpoint that only a set_max_delay from an input
# without an input delay reaches (the asynchronous reset ports) for
# unconstrained, and such a port for one that lacks its delay. Both are
# accepted where every path through them has a required time.
proc bounded_paths {direction object} {
  if {[llength $object] == 0} {
    return 0
  }
  set path_ends [find_timing_paths $direction $object -unconstrained \
    -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $path_ends] == 0} {
    return 0
  }
  foreach path_end $path_ends {
    if {[$path_end is_unconstrained]} {
      return 0
    }
  }
  return 1
}

set setup_faults 0
dict for {heading items} $sections {
  set open {}
  set spares 0
  foreach item $items {
    set name [string map {[ \\[ ] \\]} $item]
    if {([string match "*unclocked*" $heading] || [string match "*unconstrained endpoints*" $heading])
        && [tied_spare $item]} {
      incr spares
      continue
    }
    if {[string match "*input ports missing set_input_delay*" $heading]} {
      set bounded [bounded_paths -from [get_ports -quiet $name]]
    } elseif {[string match "*unconstrained endpoints*" $heading]} {
      set bounded [bounded_paths -to [concat [get_pins -quiet $name] [get_ports -quiet $name]]]
    } else {
      set bounded 0
    }
    if {!$bounded} {
      lappend open $item
    }
  }
  set exempt ""
  if {$spares > 0} {
    set exempt " $spares are pins of spare registers ($setting(SPARE_PREFIX)*) whose clock pins a tie cell holds."
  }
  if {[llength $items] == 0 || [llength $open] > 0} {
    incr setup_faults
    fail constrained "check_setup: $heading$exempt"
    list_some $open
  } elseif {$spares == [llength $items]} {
    puts "ci_checks: note constrained: check_setup: $heading$exempt"
  } elseif {$spares > 0} {
    puts "ci_checks: note constrained: check_setup: $heading$exempt The others are bounded by path delays."
  } else {
    puts "ci_checks: note constrained: check_setup: $heading All are bounded by path delays."
  }
}
if {$setup_faults == 0} {
  puts "ci_checks: ok   constrained: check_setup finds no unbounded gap"
}

# Paths that reach an endpoint with no required time
# Outputs of cells that drive nothing (the SRAMs' unused dout0, spare carry
# outputs) end unconstrained paths too, and are not endpoints. Paths that
# stop at a gate input that the revision tie cells on the same gate block by
# themselves, or at a pin of a tied spare register, are counted apart and
# accepted.
set unconstrained_ends {}
set blocked 0
set spares 0
foreach path_end [find_timing_paths -unconstrained -path_group unconstrained \
                    -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [[$path_end path] pin]
  if {[$path_end is_unconstrained] &&
      ([$pin is_top_level_port] || [get_property $pin direction] ne "output")} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
      lappend unconstrained_ends $name
    } elseif {[tied_spare $name]} {
      incr spares
    } elseif {[revision_blocked $name]} {
      incr blocked
    } else {
      lappend unconstrained_ends $name
    }
  }
}
if {$blocked > 0} {
  puts "ci_checks: note unconstrained_paths: $blocked paths end at gate inputs that revision tie\
    cells alone block, a false path by construction."
}
if {$spares > 0} {
  puts "ci_checks: note unconstrained_paths: $spares paths end at pins of spare registers with tied clocks."
}
if {[llength $unconstrained_ends] > 0} {
  fail unconstrained_paths "[llength $unconstrained_ends] endpoints of unconstrained paths"
  list_some $unconstrained_ends
} else {
  puts "ci_checks: ok   unconstrained_paths: every endpoint that an arrival reaches has a required time"
}

# ============================================================================
# Macros
# ============================================================================

set core       [$block getCoreArea]
set tech       [[ord::get_db] getTech]
set first_row  [lindex [$block getRows] 0]
set row_left   [lindex [$first_row getOrigin] 0]
set site_width [[$first_row getSite] getWidth]
set grid       [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set legal_orientations {R0 R180 MX MY}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set macro_faults {}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  lassign [$inst getLocation] x y

  if {![$inst isPlaced]} {
    lappend macro_faults "$name is not placed ([$inst getPlacementStatus])"
    continue
  }
  if {[$inst getOrient] ni $legal_orientations} {
    lappend macro_faults "$name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults [format "%s (%.3f %.3f) to (%.3f %.3f) leaves the core" $name \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend macro_faults [format "%s at (%.3f %.3f) is off the %.3f um manufacturing grid" $name \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$grid / double($dbu)}]]
  }
  # A macro on the site grid cuts the rows beside it at whole sites.
  if {($x - $row_left) % $site_width != 0} {
    lappend macro_faults [format "%s at x = %.3f um is off the %.3f um site grid" $name \
      [expr {$x / double($dbu)}] [expr {$site_width / double($dbu)}]]
  }
}

foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend macro_faults "[$first getName] overlaps [$second getName]"
    }
  }
}

if {[llength $macros] == 0} {
  fail macros "no macro in the design"
} elseif {[llength $macro_faults] > 0} {
  fail macros "[llength $macro_faults] faults among [llength $macros] macros"
  list_some $macro_faults
} else {
  puts "ci_checks: ok   macros: [llength $macros] placed in the core, on grid, apart, in legal orientations"
}

# ============================================================================
# Supplies
# ============================================================================

# Every power pin (VPWR, VPB, vccd1) on a power net and every ground pin
# (VGND, VNB, vssd1) on a ground net
set supply_faults {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$net eq "NULL"} {
      lappend supply_faults "$pin is unconnected"
    } elseif {[$net getSigType] ne $kind} {
      lappend supply_faults "$pin ($kind) is on [$net getName] ([$net getSigType])"
    }
  }
}

# Each supply net that feeds a pin leaves the block on a pin of its own
foreach net [$block getNets] {
  set kind [$net getSigType]
  if {($kind eq "POWER" || $kind eq "GROUND") && [llength [$net getITerms]] > 0 &&
      [llength [$net getBTerms]] == 0} {
    lappend supply_faults "supply net [$net getName] has no block pin"
  }
}

if {$supply_pins == 0} {
  fail supplies "no supply pin in the design"
} elseif {[llength $supply_faults] > 0} {
  fail supplies "[llength $supply_faults] faults among $supply_pins power and ground pins and their nets"
  list_some $supply_faults
} else {
  puts "ci_checks: ok   supplies: all $supply_pins power and ground pins on supply nets"
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures > 0} {
  puts "ci_checks: $failures rules failed"
  exit 1
}
puts "ci_checks: all rules met"
exit 0
