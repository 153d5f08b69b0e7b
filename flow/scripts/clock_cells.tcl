# ============================================================================
# clock_cells.tcl : placing clock cells and reading clock arrivals
# ============================================================================

# Sites taken in each row by fixed cells, keyed by the row's lower edge
proc clock_cells_taken {block} {
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $taken
}

# Fix a cell on the free site nearest to (x, y), in microns
# Only fixed cells and hard blockages are avoided. The detailed placement
# that follows moves the movable cells out of the way.
proc place_clock_cell {inst x y {reach_um 60}} {
  global clock_cells_taken
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  if {![info exists clock_cells_taken]} {
    set clock_cells_taken [clock_cells_taken $block]
  }
  set width  [[$inst getMaster] getWidth]
  set reach  [expr {$reach_um * $dbu}]
  set target_x [expr {round($x * $dbu)}]
  set target_y [expr {round($y * $dbu)}]

  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs([$box yMin] - $target_y)}]
    if {$distance > $reach} continue
    if {$target_x < [$box xMin] - $reach || $target_x > [$box xMax] + $reach} continue
    lappend candidates [list $distance $row]
  }

  set best {}
  foreach entry [lsort -integer -index 0 $candidates] {
    lassign $entry row_distance row
    if {[llength $best] && $row_distance >= [lindex $best 0]} break
    set box   [$row getBBox]
    set step  [[$row getSite] getWidth]
    set spans {}
    if {[dict exists $clock_cells_taken [$box yMin]]} {
      set spans [dict get $clock_cells_taken [$box yMin]]
    }
    set first [expr {int(round(($target_x - $width / 2.0 - [$box xMin]) / $step))}]
    for {set offset 0} {$offset * $step <= $reach} {incr offset} {
      set found 0
      foreach site [list [expr {$first + $offset}] [expr {$first - $offset}]] {
        set left  [expr {[$box xMin] + $site * $step}]
        set right [expr {$left + $width}]
        if {$left < [$box xMin] || $right > [$box xMax]} continue
        set free 1
        foreach span $spans {
          if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
            set free 0
            break
          }
        }
        foreach blockage [$block getBlockages] {
          if {[$blockage isSoft]} continue
          set area [$blockage getBBox]
          if {$left < [$area xMax] && $right > [$area xMin] &&
              [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
            set free 0
            break
          }
        }
        if {!$free} continue
        set cost [expr {abs($left + $width / 2.0 - $target_x) + $row_distance}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $row $left]
        }
        set found 1
      }
      if {$found} break
    }
  }
  # A point inside a macro, such as the centre of a cluster that spans
  # one, takes the nearest free site further out
  if {![llength $best]} {
    if {$reach_um < 480} {
      return [place_clock_cell $inst $x $y [expr {$reach_um * 2}]]
    }
    error "no free site within $reach_um um of ($x, $y) for [$inst getName]"
  }

  lassign $best cost row left
  set box [$row getBBox]
  $inst setOrient [$row getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus FIRM
  dict lappend clock_cells_taken [$box yMin] [list $left [expr {$left + $width}]]
}

# A new single-input clock or delay cell from one net to another, fixed near
# (x, y)
proc add_clock_cell {master_name name input_net output_net x y} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name in the libraries"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach mterm [$master getMTerms] {
    set iterm [$inst findITerm [$mterm getName]]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $input_net
    } else {
      $iterm connect $output_net
    }
  }
  place_clock_cell $inst $x $y
  return $inst
}

# Centre of a port or an instance pin, in microns
proc pin_centre {object} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Register and macro clock pins behind the given input pins, through the
# buffers, inverters and clock gates of the tree, as timing pins
proc clock_sinks {iterms} {
  set sinks {}
  set todo $iterms
  while {[llength $todo]} {
    set iterm [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set outputs {}
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend outputs $other
      }
    }
    set gate [expr {[$master findMTerm GCLK] ne "NULL"}]
    if {[$master isBlock] || ([$master isSequential] && !$gate) || [llength $outputs] != 1} {
      lappend sinks [get_pins "[timing_name [$inst getName]]/[[$iterm getMTerm] getName]"]
      continue
    }
    foreach load [[[lindex $outputs 0] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend todo $load
      }
    }
  }
  return $sinks
}

# The timer's name of a database instance, whose brackets carry escapes
proc timing_name {name} {
  string map {"\\\[" "\[" "\\\]" "\]"} $name
}

# Moves input pins behind a new cell, fixed beside the first of them, that
# the pins' net drives. The cell's output net is named after it with _out,
# since a net and a cell of one name confuse the name map of a SPEF.
# Returns the cell.
proc pad_pins {iterms cell name} {
  set block [ord::get_db_block]
  set net [[lindex $iterms 0] getNet]
  set padded [odb::dbNet_create $block ${name}_out]
  $padded setSigType [$net getSigType]
  set touched [$net isDoNotTouch]
  $net setDoNotTouch false
  foreach iterm $iterms {
    set load [$iterm getInst]
    set load_touched [$load isDoNotTouch]
    $load setDoNotTouch false
    $iterm disconnect
    $iterm connect $padded
    $load setDoNotTouch $load_touched
  }
  lassign [pin_centre [lindex $iterms 0]] x y
  set inst [add_clock_cell $cell $name $net $padded $x $y]
  $net setDoNotTouch $touched
  $padded setDoNotTouch true
  $inst setDoNotTouch true
  return $inst
}

# Early and late arrival of the rising transition at a register's clock pin,
# counted from the source edge of its clock, in ns
# Each clock is created with its default waveform, so a falling source edge
# stands at half the period.
proc clock_pin_latency {pin {clock ""} {scene ""}} {
  set options [list -digits 5]
  if {$scene ne ""} {
    lappend options -scene $scene
  }
  with_output_to_variable text [list report_arrival {*}$options $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\((\S+) ([\^v])\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> name edge early late]} {
      if {$clock ne "" && $name ne $clock} continue
      set offset 0.0
      if {$edge eq "v"} {
        set offset [expr {[get_property [get_clocks $name] period] / 2.0}]
      }
      return [list [expr {$early - $offset}] [expr {$late - $offset}]]
    }
  }
  error "no arrival of $clock at [get_full_name $pin]"
}

# Early and late delay from an input port to a pin, over the paths that the
# given clock launches at the port on either edge, in ns
proc port_delay {pin port clock {scene ""}} {
  set options [list -digits 5]
  if {$scene ne ""} {
    lappend options -scene $scene
  }
  set arrivals {}
  foreach object [list $port $pin] {
    with_output_to_variable text [list report_arrival {*}$options $object]
    foreach line [split $text "\n"] {
      if {[regexp {^\s*\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name edge rise_early rise_late fall_early fall_late]} {
        if {$name eq $clock} {
          dict set arrivals $object $edge [list $rise_early $rise_late $fall_early $fall_late]
        }
      }
    }
  }
  set early {}
  set late {}
  foreach edge {^ v} {
    if {![dict exists $arrivals $port $edge] || ![dict exists $arrivals $pin $edge]} continue
    foreach start [dict get $arrivals $port $edge] end [dict get $arrivals $pin $edge] index {0 1 2 3} {
      if {![string is double -strict $start] || ![string is double -strict $end]} continue
      if {$index % 2 == 0} {
        lappend early [expr {$end - $start}]
      } else {
        lappend late [expr {$end - $start}]
      }
    }
  }
  if {![llength $early] || ![llength $late]} {
    error "no path from $port to [get_full_name $pin] launched by $clock"
  }
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}
