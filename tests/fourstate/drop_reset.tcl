# ============================================================================
# drop_reset.tcl : copy of a design with one register's reset removed
# ============================================================================
#
# Usage: tclsh drop_reset.tcl netlist NETLIST INSTANCE OUTPUT
#        tclsh drop_reset.tcl rtl SOURCE REGISTER OUTPUT
#
# In a netlist, the register cell whose instance name starts with INSTANCE
# (u_cfg.bvalid) gets its RESET_B or SET_B pin tied inactive. In an RTL
# source, the first assignment to REGISTER (bvalid) in a reset branch is
# deleted, so the register keeps whatever it held when the reset came.

if {[llength $argv] != 4} {
  puts stderr "usage: tclsh drop_reset.tcl netlist|rtl INPUT REGISTER OUTPUT"
  exit 2
}
lassign $argv kind input_file register output_file

set stream [open $input_file]
set text [read $stream]
close $stream

switch -- $kind {
  netlist {
    # Instance text, from the escaped name to the closing ");"
    set start [string first " \\$register\$" $text]
    if {$start < 0} {
      puts stderr "drop_reset: no register instance $register in $input_file"
      exit 1
    }
    set end [string first ");" $text $start]
    set body [string range $text $start [expr {$end + 1}]]
    if {[regsub {\.(RESET_B|SET_B)\([^)]*\)} $body {.\1(1'b1)} body] != 1} {
      puts stderr "drop_reset: $register has no RESET_B or SET_B pin"
      exit 1
    }
    set text [string replace $text $start [expr {$end + 1}] $body]
    set line_start [expr {[string last "\n" $text $start] + 1}]
    regexp {^\s*(\S+)\s+(\S+)} [string range $text $line_start $end] -> cell name
    set where "$name ($cell)"
  }
  rtl {
    # The assignment must follow an "if (!rst_n)" line within a few lines
    set lines [split $text "\n"]
    set found -1
    set reset_line -1
    for {set index 0} {$index < [llength $lines]} {incr index} {
      set line [lindex $lines $index]
      if {[regexp {if\s*\(\s*!\s*rst_n\s*\)} $line]} {
        set reset_line $index
      }
      if {$reset_line >= 0 && $index - $reset_line <= 3
          && [regexp "^\\s*$register\\s*<=" $line]} {
        set found $index
        break
      }
    }
    if {$found < 0} {
      puts stderr "drop_reset: no reset of $register in $input_file"
      exit 1
    }
    set where "[file tail $input_file] line [expr {$found + 1}]: [string trim [lindex $lines $found]]"
    set text [join [lreplace $lines $found $found] "\n"]
  }
  default {
    puts stderr "drop_reset: unknown kind $kind, expected netlist or rtl"
    exit 2
  }
}

set stream [open $output_file w]
puts -nonewline $stream $text
close $stream
puts "drop_reset: reset removed from $where"
