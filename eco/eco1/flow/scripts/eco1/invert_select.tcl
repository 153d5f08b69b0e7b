# ============================================================================
# invert_select.tcl : ECO netlist copy with one read select inverted
# ============================================================================
#
# Usage: tclsh flow/scripts/eco1/invert_select.tcl NETLIST.v CHANGED.v

lassign $argv source_path changed_path

set source [open $source_path]
set text [read $source]
close $source

# The first AND3 of the ECO is the load enable of error_q_read: a read
# handshake (B, C) at index 0x0E (A). As an AND3B it loads on a read of every
# other index instead.
set pattern {\n\s*sky130_fd_sc_hd__and3_1\s+eco1_cell_[0-9]+\s*\([^;]*;}
if {![regexp -indices $pattern $text match]} {
  puts stderr "invert_select: no AND3 of the ECO in $source_path"
  exit 1
}
set old [string range $text {*}$match]
set new [string map {sky130_fd_sc_hd__and3_1 sky130_fd_sc_hd__and3b_1 .A( .A_N(} $old]
set text [string replace $text {*}$match $new]
puts "invert_select: [string trim [lindex [split $new \n] 1]] now takes A inverted"

set changed [open $changed_path w]
puts -nonewline $changed $text
close $changed
