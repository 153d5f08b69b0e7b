# ============================================================================
# eqcheck_ports.tcl : netlist copy with output ports turned into wires
# ============================================================================
#
# Usage: tclsh tools/eqcheck_ports.tcl NETLIST.v COPY.v PORT...

set ports [lassign $argv source_path copy_path]

set source [open $source_path]
set text [read $source]
close $source

# Port list of the first module
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> list_range]} {
  puts stderr "eqcheck_ports: no module header in $source_path"
  exit 1
}
set kept {}
foreach name [split [string range $text {*}$list_range] ","] {
  set name [string trim $name]
  if {$name ni $ports} {
    lappend kept $name
  }
}
set text [string replace $text {*}$list_range [join $kept ",\n    "]]

# Declarations
foreach port $ports {
  set pattern "\\n(\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;"
  if {![regsub $pattern $text "\n\\1wire\\2 $port;" text]} {
    puts stderr "eqcheck_ports: no output $port in $source_path"
    exit 1
  }
}

set copy [open $copy_path w]
puts -nonewline $copy $text
close $copy
