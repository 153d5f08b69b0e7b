# ============================================================================
# swap_chain_links.tcl : netlist with two scan registers swapped in a chain
# ============================================================================
#
# Usage: tclsh swap_chain_links.tcl NETLIST CHAIN_FILE OUTPUT
#
# Registers A and B follow each other in chain 0 of the chain file
# (P -> A -> B -> N). The output netlist chains them P -> B -> A -> N, so
# every chain keeps its length and only the order differs from the file.

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh swap_chain_links.tcl NETLIST CHAIN_FILE OUTPUT"
  exit 2
}
lassign $argv netlist_file chain_file output_file

# Four registers in a row of chain 0, no lock-up latch among them
set stream [open $chain_file]
set run {}
set chosen {}
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] chain position kind name
  if {$chain != 0} {
    continue
  }
  if {$kind ne "flop"} {
    set run {}
    continue
  }
  lappend run [string map {\\ {}} $name]
  if {[llength $run] == 4} {
    set chosen $run
    if {$position > 8} {
      break
    }
    set run [lrange $run 1 end]
  }
}
close $stream
if {[llength $chosen] != 4} {
  puts stderr "swap_chain_links: chain 0 has no four registers in a row"
  exit 1
}
lassign $chosen previous first second next

set stream [open $netlist_file]
set text [read $stream]
close $stream

# Instance text, from its name to the closing ");"
proc instance_span {text name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
    set token "$name "
  } else {
    set token "\\$name "
  }
  set start [string first " $token" $text]
  if {$start < 0} {
    puts stderr "swap_chain_links: no instance $name"
    exit 1
  }
  set end [string first ");" $text $start]
  return [list $start [expr {$end + 1}]]
}

proc pin_net {text name pin} {
  lassign [instance_span $text $name] start end
  if {![regexp "\\.$pin\\((\[^)\]*)\\)" [string range $text $start $end] -> net]} {
    puts stderr "swap_chain_links: $name has no $pin"
    exit 1
  }
  return $net
}

proc set_pin_net {text name pin net} {
  lassign [instance_span $text $name] start end
  set body [string range $text $start $end]
  regsub "\\.$pin\\(\[^)\]*\\)" $body ".$pin\($net\)" body
  return [string replace $text $start $end $body]
}

# P -> B -> A -> N
set into_first [pin_net $text $first SCD]
set first_q [pin_net $text $first Q]
set second_q [pin_net $text $second Q]
set text [set_pin_net $text $second SCD $into_first]
set text [set_pin_net $text $first SCD $second_q]
set text [set_pin_net $text $next SCD $first_q]

set stream [open $output_file w]
puts -nonewline $stream $text
close $stream
puts "swap_chain_links: chain 0 now runs $previous -> $second -> $first -> $next"
