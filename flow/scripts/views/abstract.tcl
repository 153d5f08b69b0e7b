# ============================================================================
# abstract.tcl : abstract LEF of the routed block
# ============================================================================

# The abstract blocks met1 to met4 over the whole die. The chip's own met5
# straps overlay the block's supply pins and may run anywhere else on met5,
# so the other layers' obstructions are left out.

read_db $::env(DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(RAW_LEF)

set kept_layers {met1 met2 met3 met4}
set source [open $::env(RAW_LEF)]
set lines {}
set in_obstruction 0
set layer ""
foreach line [split [read $source] \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
    set layer ""
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction} {
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {$layer ni $kept_layers} continue
    dict incr obstructions $layer
  }
  lappend lines $line
}
close $source
set target [open $::env(LEF) w]
puts -nonewline $target [join $lines \n]
close $target

# Pins and obstructions
set text [join $lines \n]
set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string first "PIN [$bterm getName]\n" $text] < 0} { lappend missing [$bterm getName] }
}
foreach supply {VDD VSS} {
  set pattern [format {PIN %s\n(?:[^\n]*\n){1,3}\s*PORT\s*LAYER met5 ;} $supply]
  if {![regexp $pattern $text]} { error "abstract: supply pin $supply has no met5 port" }
}
if {[llength $missing]} { error "abstract: pins missing from the LEF: $missing" }
if {[lsort [dict keys $obstructions]] ne $kept_layers} {
  error "abstract: obstructions on [dict keys $obstructions], expected $kept_layers"
}
puts "abstract: [llength [[ord::get_db_block] getBTerms]] pins, VDD and VSS on met5, obstructions on $kept_layers"
