# ============================================================================
# lane_window.tcl : lane checks of a model raised to the window
# ============================================================================

# Usage: tclsh lane_window.tcl SOURCE TARGET WINDOW CLOCK PORT ...

# The lanes' checks against rx_fclk are raised to the lane window, so that
# the chip is held to deliver the window at the pins, as the interface asks.
# A check of the layout's own that needs more than the window stays as it is.

lassign $argv source_file target_file window clock
set lane_ports [lrange $argv 4 end]

set source [open $source_file]
set lines [split [read $source] \n]
close $source

set depth 0
set pin ""
set pin_depth -1
set timing_depth -1
set related ""
set type ""
set found {}
set own {}
set kept 0
set result {}
foreach line $lines {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    set pin $name
    set pin_depth $depth
    if {[regsub {\[\d+\]$} $pin ""] in $lane_ports} { dict set found $pin {} }
  } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
    set timing_depth $depth
    set related ""
    set type ""
  }
  regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related
  regexp {timing_type\s*:\s*(\S+)\s*;} $line -> type

  set lane [dict exists $found $pin]
  set check [regexp {^(setup|hold)_(rising|falling)$} $type -> role edge]
  if {$lane && $timing_depth >= 0 && $related eq $clock && $check
      && [regexp {^(\s*(?:values\s*\()?")([-0-9.eE,]+)(".*)$} $line -> head numbers tail]} {
    dict set found $pin $type 1
    set raised {}
    foreach number [split $numbers ,] {
      if {![dict exists $own $role] || $number > [dict get $own $role]} { dict set own $role $number }
      if {$number > $window} { incr kept }
      lappend raised [expr {max($number, $window)}]
    }
    set line "$head[join $raised ,]$tail"
  }
  if {[regexp {^\s*comment\s*:\s*""\s*;} $line]} {
    set line "  comment : \"Checks of [join $lane_ports { and }] against $clock carry the lane window ($window ns)\";"
  }
  lappend result $line

  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth <= $timing_depth} { set timing_depth -1 }
  if {$depth <= $pin_depth} {
    set pin ""
    set pin_depth -1
  }
}

# Every lane pin has both checks at both edges
if {![dict size $found]} { error "lane window: no pin of $lane_ports in the model" }
dict for {pin types} $found {
  if {[dict size $types] != 4} { error "lane window: $pin has only {[dict keys $types]} against $clock" }
}

set target [open $target_file w]
puts -nonewline $target [join $result \n]
close $target
puts "lane window: [dict size $found] pins, setup and hold at both edges of $clock raised to $window ns"
puts "lane window: the layout needs at most [dict get $own setup] ns setup and [dict get $own hold] ns hold"
if {$kept} { puts "lane window: $kept table entries need more than the window and are kept" }
