# ============================================================================
# open_tie.tcl : netlist copy with one revision tie cell unconnected
# ============================================================================
#
# Usage: tclsh open_tie.tcl NETLIST OUTPUT
#
# The first sky130_fd_sc_hd__conb_1 instance of u_revision loses both output
# connections, so the INFO bit that it held has no driver.

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh open_tie.tcl NETLIST OUTPUT"
  exit 2
}
lassign $argv input_file output_file

set stream [open $input_file]
set text [read $stream]
close $stream

if {![regexp -indices {sky130_fd_sc_hd__conb_1\s+(\S*u_revision\S*)\s*\(} $text match name_range]} {
  puts stderr "open_tie: no revision tie cell in $input_file"
  exit 1
}
set start [lindex $match 0]
set end [string first ");" $text $start]
set body [string range $text $start [expr {$end + 1}]]
set opened [regsub -all {\.(HI|LO)\([^)]*\)} $body {.\1()} body]
if {$opened == 0} {
  puts stderr "open_tie: the tie cell has no connected output"
  exit 1
}
set name [string range $text {*}$name_range]
set text [string replace $text $start [expr {$end + 1}] $body]

set stream [open $output_file w]
puts -nonewline $stream $text
close $stream
puts "open_tie: $opened output(s) of $name left unconnected"
