# ============================================================================
# swap_lane_pins.tcl : DEF with two lane pins exchanged
# ============================================================================
#
# Usage: tclsh swap_lane_pins.tcl DEF OUTPUT [PIN_A PIN_B]
#
# The two pins (rx_d[3] and rx_d[4] unless named) trade places, which breaks
# the lane order that the floorplan check holds the design to.

if {[llength $argv] != 2 && [llength $argv] != 4} {
  puts stderr "usage: tclsh swap_lane_pins.tcl DEF OUTPUT \[PIN_A PIN_B\]"
  exit 2
}
lassign $argv def_file output_file first second
if {$first eq ""} {
  set first {rx_d[3]}
  set second {rx_d[4]}
}

set stream [open $def_file]
set text [read $stream]
close $stream

# Span of the place statement, "+ PLACED ( x y ) O" or "+ FIXED ...", of a pin
proc place_span {text pin} {
  set pins [string first "\nPINS " $text]
  set start [string first "\n    - $pin + NET " $text $pins]
  if {$pins < 0 || $start < 0} {
    puts stderr "swap_lane_pins: no pin $pin"
    exit 1
  }
  set end [string first ";" $text $start]
  set body [string range $text $start $end]
  if {![regexp -indices {\+ (PLACED|FIXED|COVER) \( -?[0-9]+ -?[0-9]+ \) [A-Z]+} $body span]} {
    puts stderr "swap_lane_pins: pin $pin is not placed"
    exit 1
  }
  list [expr {$start + [lindex $span 0]}] [expr {$start + [lindex $span 1]}]
}

lassign [place_span $text $first] first_start first_end
lassign [place_span $text $second] second_start second_end
set first_place [string range $text $first_start $first_end]
set second_place [string range $text $second_start $second_end]

# Later span first, so that the earlier offsets still hold
if {$first_start > $second_start} {
  set text [string replace $text $first_start $first_end $second_place]
  set text [string replace $text $second_start $second_end $first_place]
} else {
  set text [string replace $text $second_start $second_end $first_place]
  set text [string replace $text $first_start $first_end $second_place]
}

set stream [open $output_file w]
puts -nonewline $stream $text
close $stream
puts "swap_lane_pins: $first now at \"$second_place\", $second at \"$first_place\""
