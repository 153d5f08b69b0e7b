# ============================================================================
# change_gate.tcl : netlist copy with one NAND2 turned into a NOR2
# ============================================================================
#
# Usage: tclsh tests/equivalence/change_gate.tcl NETLIST.v CHANGED.v

lassign $argv source_path changed_path

set source [open $source_path]
set text [read $source]
close $source

# The first NAND2 of the register file, else the first of the netlist. A gate
# there reaches the AXI handshake outputs within a cycle, so a difference is
# found in about a minute, where one behind long counters may take the whole
# search budget and end without an answer.
set pattern {\n(\s*)sky130_fd_sc_hd__nand2_1(\s+)(\\u_cfg\.\S*)}
if {![regexp -indices $pattern $text match]} {
  set pattern {\n(\s*)sky130_fd_sc_hd__nand2_1(\s+)(\S+)}
  if {![regexp -indices $pattern $text match]} {
    puts stderr "change_gate: no sky130_fd_sc_hd__nand2_1 in $source_path"
    exit 1
  }
}
set old [string range $text {*}$match]
set new [string map {sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nor2_1} $old]
set text [string replace $text {*}$match $new]
puts "change_gate: [string trim $new] was a NAND2"

set changed [open $changed_path w]
puts -nonewline $changed $text
close $changed
