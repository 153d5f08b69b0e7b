# ============================================================================
# pin_table.tcl : pin order table of the routed block
# ============================================================================
#
# Usage: LEF_FILES="..." LIB_FILES="..." DEF=final.def SDC_FILE=func.sdc \
#        SDC_SCAN_FREE=1 WORK_DIR=DIR TABLE=pin_order.rst \
#        openroad -exit -no_init -no_splash scripts/pin_table.tcl

proc stop {text} {
  puts "pin_table: FAIL $text"
  exit 1
}

foreach name {LEF_FILES LIB_FILES DEF SDC_FILE WORK_DIR TABLE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
foreach file [concat $::env(LEF_FILES) $::env(LIB_FILES) $::env(DEF) $::env(SDC_FILE)] {
  if {![file readable $file] || [file size $file] == 0} {
    stop "$file is missing or empty"
  }
}

# ----------------------------------------------------------------------------
# Layout and constraints
# ----------------------------------------------------------------------------

if {[catch {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF)
} message]} {
  stop "reading the layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getBTerms]] == 0} {
  stop "the layout has no pins"
}

# The constraints are written back out as the timer holds them, one port to a
# line, so that every port delay can be read with its clock.
set ::clock_tree_built 0
file mkdir $::env(WORK_DIR)
set written [file join $::env(WORK_DIR) pin_constraints.sdc]
if {[catch {
  read_sdc $::env(SDC_FILE)
  write_sdc -no_timestamp $written
} message]} {
  stop "reading $::env(SDC_FILE): $message"
}

set stream [open $written]
set lines [split [string map [list "\\\n" ""] [read $stream]] \n]
close $stream
set own_clock {}
set delay_clocks {}
set static_ports {}
foreach line $lines {
  # A port whose every path is false, such as scan_mode, is a static control
  if {[regexp {^set_false_path\s+-from \[get_ports \{([^\}]+)\}\]\s*$} $line -> port]} {
    dict set static_ports $port 1
  }
  if {[regexp {^create_clock -name (\S+) .*\[get_ports \{([^\}]+)\}\]} $line -> clock port]} {
    dict set own_clock $port $clock
  } elseif {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]\s*$} \
               $line -> clock port]} {
    dict set delay_clocks $port $clock 1
  }
}
if {![dict size $own_clock]} {
  stop "$::env(SDC_FILE) creates no clock on a port"
}

# ----------------------------------------------------------------------------
# Interfaces and clocks
# ----------------------------------------------------------------------------

set interfaces {
  {^s_axil_}                  AXI4-Lite
  {^rx_(d\[[0-9]+\]|v|fclk)$}  {ADC lanes}
  {^err_}                     {error stream}
  {^clk_}                     clocks
  {^rst_}                     resets
  {^scan_}                    scan
}
set scan_clock scan_clk

proc interface_of {name} {
  foreach {pattern interface} $::interfaces {
    if {[regexp $pattern $name]} {
      return $interface
    }
  }
  return ""
}

# A port's own clock, else the clocks of its delays. Scan ports are given
# scan_clk alone, because in operation they are only bounded against the core
# clock. A reset has no delay and is asynchronous.
proc clock_of {name interface} {
  if {[dict exists $::own_clock $name]} {
    return [dict get $::own_clock $name]
  }
  if {[dict exists $::static_ports $name]} {
    return "static"
  }
  if {$interface eq "resets"} {
    return "asynchronous"
  }
  if {![dict exists $::delay_clocks $name]} {
    return ""
  }
  set clocks [lsort [dict keys [dict get $::delay_clocks $name]]]
  if {$interface eq "scan" && $::scan_clock in $clocks} {
    return $::scan_clock
  }
  return [join $clocks ", "]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set left   [$die xMin]
set bottom [$die yMin]
set right  [$die xMax]
set top    [$die yMax]

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

set signal_rows {}
set supply_rows {}
set failures {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {![llength $boxes]} {
    lappend failures "$name has no placed pin shape"
    continue
  }

  # Supply straps
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    set heights [lsort -unique [lmap box $boxes {expr {[$box yMax] - [$box yMin]}}]]
    set centres [lsort -integer [lmap box $boxes {expr {([$box yMin] + [$box yMax]) / 2}}]]
    set pitches [lsort -unique [lmap low [lrange $centres 0 end-1] high [lrange $centres 1 end] {expr {$high - $low}}]]
    lappend supply_rows [list $name [string tolower [$bterm getSigType]] [join $layers ", "] [llength $boxes] \
      [join [lmap height $heights {um $height}] ", "] [um [lindex $centres 0]] [um [lindex $centres end]] \
      [join [lmap pitch $pitches {um $pitch}] ", "]]
    continue
  }

  if {[llength $boxes] != 1} {
    lappend failures "$name has [llength $boxes] pin shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set edges {}
  if {[$box yMax] == $top} {
    lappend edges north
  }
  if {[$box yMin] == $bottom} {
    lappend edges south
  }
  if {[$box xMax] == $right} {
    lappend edges east
  }
  if {[$box xMin] == $left} {
    lappend edges west
  }
  if {[llength $edges] != 1} {
    lappend failures "$name is not on one edge of the die ([um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]])"
    continue
  }
  set edge [lindex $edges 0]
  if {$edge in {north south}} {
    set width [expr {[$box xMax] - [$box xMin]}]
    set along $x
  } else {
    set width [expr {[$box yMax] - [$box yMin]}]
    set along $y
  }
  set interface [interface_of $name]
  if {$interface eq ""} {
    lappend failures "$name belongs to no interface"
    continue
  }
  set clock [clock_of $name $interface]
  if {$clock eq ""} {
    lappend failures "$name has no clock in $::env(SDC_FILE)"
    continue
  }
  lappend signal_rows [list $name $direction $edge $layer [um $x] [um $y] [um $width] $clock $interface $along]
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "pin_table: FAIL $failure"
  }
  exit 1
}

# Along each edge, from west to east and from south to north
set edge_order {north south east west}
set ordered {}
foreach edge $edge_order {
  set on_edge [lsearch -all -inline -exact -index 2 $signal_rows $edge]
  lappend ordered {*}[lsort -real -index 9 $on_edge]
}

# Runs of one interface along an edge
set runs {}
foreach row $ordered {
  lassign $row name direction edge layer x y width clock interface along
  if {[llength $runs] && [lindex $runs end 0] eq $interface && [lindex $runs end 1] eq $edge} {
    lset runs end 3 [expr {[lindex $runs end 3] + 1}]
    lset runs end 5 $along
    lset runs end 7 $name
  } else {
    lappend runs [list $interface $edge $along 1 $along $along $name $name]
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] rst_text.tcl]

set die_text "[um [expr {$right - $left}]] x [um [expr {$top - $bottom}]] um"
set text {}
lappend text ".."
lappend text "   Generated by make pin-table from the routed layout and the functional"
lappend text "   constraints; make pin-table-doc copies it into doc/. Do not edit."
lappend text ""
lappend text "=========================="
lappend text "Carnlough-TRK pin order"
lappend text "=========================="
lappend text ""
lappend text "1. Pins by interface"
lappend text "===================="
lappend text ""
lappend text [paragraph "The die is $die_text with its origin at the south-west corner.\
Coordinates are the centres of the pin shapes in um, and each edge is read\
from west to east or from south to north. The interfaces follow each other\
along the edges as below."]
lappend text ""
set run_rows {}
foreach run $runs {
  lassign $run interface edge first count from to first_name last_name
  set pitch -
  if {$count > 1} {
    set pitch [um [expr {($to - $first) / ($count - 1)}]]
  }
  lappend run_rows [list $interface $edge $count [um $from] [um $to] $pitch $first_name $last_name]
}
lappend text [rst_table {Interface Edge Pins From To {Mean pitch} First Last} $run_rows]
lappend text ""
lappend text "2. Signal pins"
lappend text "=============="
lappend text ""
lappend text [paragraph "Every signal pin is listed below in its order along its edge. Width is\
the extent of the pin shape along the edge. The clock is the one that the\
port's delays refer to in the functional constraints, and scan_clk for the\
scan ports. rx_fclk_pin is rx_fclk as it arrives at its pin, the reference of\
the lane window."]
lappend text ""
set pin_rows [lmap row $ordered {lrange $row 0 8}]
lappend text [rst_table {Pin Direction Edge Layer X Y Width Clock Interface} $pin_rows]
lappend text ""
if {[llength $supply_rows]} {
  lappend text "3. Supply pins"
  lappend text "=============="
  lappend text ""
  lappend text [paragraph "The supply pins are horizontal straps across the die, given by their\
count, height and the centres of the first and last strap."]
  lappend text ""
  lappend text [rst_table {Pin Use Layer Straps Height {First y} {Last y} Pitch} [lsort -index 0 $supply_rows]]
  lappend text ""
}

set stream [open $::env(TABLE) w]
puts -nonewline $stream [join $text \n]
close $stream
puts "pin_table: [llength $ordered] signal pins on [llength [lsort -unique [lmap row $ordered {lindex $row 2}]]] edges,\
[llength $supply_rows] supply pins, written to $::env(TABLE)"
