# ============================================================================
# revision_cells.tcl : revision tie cells fixed beside their readers
# ============================================================================

source [file join [file dirname [info script]] sites.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set taken [taken_sites $block 1]

# Each tie cell goes to the middle of the cells that read its bit, as global
# placement left them, and stays there. Cells and nets are already kept from
# repair and buffering.
set count 0
foreach inst [$block getInsts] {
  if {![string match $::env(REVISION_CELLS) [$inst getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getInst] isPlaced]} {
        set box [[$load getInst] getBBox]
        lappend xs [expr {[$box xCenter] / double($dbu)}]
        lappend ys [expr {[$box yCenter] / double($dbu)}]
      }
    }
  }
  if {[llength $xs] == 0} {
    error "revision_cells.tcl: [$inst getName] drives no placed cell"
  }
  set x [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
  place_near $block $inst $x $y 1
  incr count
}
if {$count != 8} {
  error "revision_cells.tcl: $count revision tie cells match $::env(REVISION_CELLS), expected 8"
}
puts "Revision tie cells fixed: $count"
