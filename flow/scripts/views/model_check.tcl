# ============================================================================
# model_check.tcl : timing model read back and its arcs checked
# ============================================================================

# The model is read back as a cell under a wrapper of its own ports. A
# functional model needs setup and hold at both clock edges on each lane pin,
# none of them inside the window. A shift model needs setup and hold on each
# scan input and clock-to-output on each scan output, against scan_clk. The
# clock-to-output of OUTPUT_PIN is reported for the comparison between
# corners.

read_liberty $::env(MODEL)
set cell [get_lib_cells */*]
if {[llength $cell] != 1} { error "model check: [llength $cell] cells in $::env(MODEL)" }

set ports [$cell liberty_port_iterator]
set names {}
set declarations {}
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} continue
  set name [get_name $port]
  set range ""
  if {[$port is_bus]} {
    set indices {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [get_name [$members next]] -> index
      lappend indices $index
    }
    $members finish
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend names $name
  lappend declarations "  [get_property $port direction] $range$name;"
}
$ports finish

set wrapper [open $::env(WRAPPER) w]
puts $wrapper "module model_check ([join $names {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  [get_name $cell] u_block ([join [lmap name $names {format {.%s(%s)} $name $name}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $::env(WRAPPER)
link_design model_check
set_load $::env(LOAD) [all_outputs]

proc arc_value {edge arc} {
  set values [lsearch -all -inline -not -exact [split [$edge arc_delay_strings $arc 0 3] " :"] ""]
  tcl::mathfunc::max {*}$values
}

# Block pins of a list of port names, one per bit
proc block_pins {ports} {
  set names [lsort -unique [lmap pin [get_pins [lmap port $ports {string cat u_block/$port}]] {get_full_name $pin}]]
  lmap name $names {get_pins $name}
}

# ============================================================================
# Lane checks, functional model
# ============================================================================

if {[info exists ::env(LANE_PORTS)]} {
  set window $::env(WINDOW)
  set first_lane "u_block/[lindex $::env(LANE_PORTS) 0]\[0\]"
  set clock_pin [get_pins u_block/$::env(LANE_CLOCK)]
  set lane_pins [block_pins $::env(LANE_PORTS)]
  set failures 0
  foreach pin $lane_pins {
    set kinds {}
    foreach edge [concat {*}[get_timing_edges -from $clock_pin -to $pin]] {
      foreach arc [$edge timing_arcs] {
        set value [arc_value $edge $arc]
        dict set kinds "[$edge role] [$arc from_edge]" 1
        if {$value < $window - 1e-6} { incr failures }
        if {[get_full_name $pin] eq $first_lane} {
          puts [format "lane   %-13s %-5s clock %s data %s  %6.3f ns" [get_name [$pin port]] [$edge role] \
                  [$arc from_edge] [$arc to_edge] $value]
        }
      }
    }
    if {[lsort [dict keys $kinds]] ne {{hold ^} {hold v} {setup ^} {setup v}}} {
      puts "lane [get_full_name $pin]: checks [dict keys $kinds]"
      incr failures
    }
  }
  if {$failures} { error "model check: $failures lane checks missing or inside the window" }
  puts "lanes: [llength $lane_pins] pins with setup and hold at both edges of $::env(LANE_CLOCK), none under $window ns"
}

# ============================================================================
# Scan checks, shift model
# ============================================================================

# Scan registers take scan_clk's rising edge, so each scan input has one
# setup and one hold arc and each scan output one clock-to-output arc.
if {[info exists ::env(SCAN_CLOCK)]} {
  set clock_pin [get_pins u_block/$::env(SCAN_CLOCK)]
  set failures 0
  set inputs [block_pins $::env(SCAN_INPUTS)]
  foreach pin $inputs {
    set kinds {}
    foreach edge [concat {*}[get_timing_edges -from $clock_pin -to $pin]] {
      foreach arc [$edge timing_arcs] {
        dict set kinds "[$edge role] [$arc from_edge]" [arc_value $edge $arc]
      }
    }
    if {[lsort [dict keys $kinds]] ne {{hold ^} {setup ^}}} {
      puts "scan [get_full_name $pin]: checks [dict keys $kinds]"
      incr failures
      continue
    }
    puts [format "scan   %-13s setup %6.3f ns  hold %6.3f ns" [get_name [$pin port]] \
            [dict get $kinds {setup ^}] [dict get $kinds {hold ^}]]
  }
  set outputs [block_pins $::env(SCAN_OUTPUTS)]
  foreach pin $outputs {
    set latest 0
    foreach edge [concat {*}[get_timing_edges -from $clock_pin -to $pin]] {
      if {[$edge role] ne "Reg Clk to Q"} continue
      foreach arc [$edge timing_arcs] {
        if {[$arc from_edge] ne "^"} continue
        set latest [expr {max($latest, [arc_value $edge $arc])}]
      }
    }
    if {$latest <= 0} {
      puts "scan [get_full_name $pin]: no clock-to-output arc from $::env(SCAN_CLOCK)"
      incr failures
      continue
    }
    puts [format "scan   %-13s clock-to-output %6.3f ns" [get_name [$pin port]] $latest]
  }
  if {![llength $inputs] || ![llength $outputs]} { incr failures }
  if {$failures} { error "model check: $failures scan arcs missing against $::env(SCAN_CLOCK)" }
  puts "scan: [llength $inputs] inputs with setup and hold, [llength $outputs] outputs with clock-to-output, against $::env(SCAN_CLOCK)"
}

# ============================================================================
# Clock-to-output
# ============================================================================

set output_pin [get_pins u_block/$::env(OUTPUT_PIN)]
set output_name [get_name [$output_pin port]]
set latest 0
foreach edge [concat {*}[get_timing_edges -to $output_pin]] {
  if {[$edge role] ne "Reg Clk to Q"} continue
  foreach arc [$edge timing_arcs] {
    set value [arc_value $edge $arc]
    puts [format "output %-13s clock %s %s data %s  %6.3f ns" $output_name \
            [get_name [[[$edge from] pin] port]] [$arc from_edge] [$arc to_edge] $value]
    set latest [expr {max($latest, $value)}]
  }
}
if {$latest <= 0} { error "model check: $output_name has no clock-to-output arc" }
puts "clock_to_output $output_name $latest"
