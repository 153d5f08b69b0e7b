# ============================================================================
# netlist.tcl : patched netlist reading and fan-in cone copy
# ============================================================================

# Names as the database keeps them, with escaped bus brackets
proc database_name {name} {
  string map {\\ {} [ \\[ ] \\]} $name
}

proc plain_name {name} {
  string map {\\ {}} [string trim $name]
}

# Register name without the synthesis suffix ($_DFFE_PP_ and the like)
proc register_base {name} {
  regsub {\$[^$]*$} [plain_name $name] {}
}

proc is_register_master {master} {
  expr {[$master isSequential] || [$master isBlock]}
}

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
# patched(cell,NAME)    master and pin connections of each cell
# patched(driver,NET)   cell and pin that drive a net
# patched(control,NET)  register pins other than D and Q that the net reaches
# patched(register,BASE) full name of each register
proc read_patched_netlist {path} {
  global patched
  set db [ord::get_db]
  set stream [open $path]
  set text [read $stream]
  close $stream

  set cell_pattern {\n\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\((\s*\.[^;]*)\);}
  foreach {-> master_name name pins} [regexp -all -inline $cell_pattern $text] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      continue
    }
    set name [plain_name $name]
    set connections {}
    # Macro pins are buses, which no cone copy crosses
    if {[$master isBlock]} {
      set patched(cell,$name) [list $master_name {}]
      continue
    }
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
      set net [plain_name $net]
      lappend connections $pin $net
      set mterm [$master findMTerm $pin]
      if {$mterm eq "NULL"} {
        error "eco1: $master_name has no pin $pin (cell $name)"
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        set patched(driver,$net) [list $name $pin]
      } elseif {[is_register_master $master] && $pin ni {D Q}} {
        lappend patched(control,$net) [list $name $pin]
      }
    }
    set patched(cell,$name) [list $master_name $connections]
    if {[is_register_master $master]} {
      set patched(register,[register_base $name]) $name
    }
  }
  puts "eco1: [llength [array names patched cell,*]] cells read from $path"
}

proc patched_master {cell} {
  lindex $::patched(cell,$cell) 0
}

proc patched_pins {cell} {
  lindex $::patched(cell,$cell) 1
}

# ----------------------------------------------------------------------------
# Database side
# ----------------------------------------------------------------------------

proc find_register {base} {
  global patched
  if {![info exists patched(register,$base)]} {
    error "eco1: the patched netlist has no register $base"
  }
  set inst [[ord::get_db_block] findInst [database_name $patched(register,$base)]]
  if {$inst eq "NULL"} {
    error "eco1: the database has no register $patched(register,$base)"
  }
  return $inst
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# An input port's net, or the net behind its input buffer
proc buffered_input {bterm} {
  set net [$bterm getNet]
  while {1} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1} {
      return $net
    }
    set inst [[lindex $sinks 0] getInst]
    if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm X] getNet]
  }
}

# A net that reaches clock, reset or enable pins of registers in both
# netlists is taken from the release register nearest to the point given,
# which gives a leaf of the clock, reset or enable tree there.
proc equivalent_net {net point} {
  global patched
  if {![info exists patched(control,$net)]} {
    return NULL
  }
  set block [ord::get_db_block]
  lassign $point x y
  set best NULL
  set best_distance -1
  foreach entry $patched(control,$net) {
    lassign $entry cell pin
    if {[lsearch -exact $::eco1_new_registers $cell] >= 0} {
      continue
    }
    set inst [$block findInst [database_name $cell]]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
      continue
    }
    lassign [inst_center $inst] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best [[$inst findITerm $pin] getNet]
      set best_distance $distance
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Cone copy
# ----------------------------------------------------------------------------
# Returns the database net that stands for a net of the patched netlist. Input
# ports, register outputs and shared control nets are taken from the
# database; every other driver is copied as a new gate, placed at the point
# given, and its inputs are followed in turn.
proc copy_cone {net point} {
  global patched copied
  if {[info exists copied($net)]} {
    return $copied($net)
  }
  set block [ord::get_db_block]
  set db [ord::get_db]

  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"} {
    return [set copied($net) [buffered_input $bterm]]
  }
  if {![info exists patched(driver,$net)]} {
    error "eco1: net $net of the patched netlist has no driver"
  }
  lassign $patched(driver,$net) cell pin
  set master [$db findMaster [patched_master $cell]]
  if {[is_register_master $master]} {
    set inst [$block findInst [database_name $cell]]
    if {$inst eq "NULL"} {
      error "eco1: the database has no register $cell"
    }
    return [set copied($net) [[$inst findITerm $pin] getNet]]
  }
  set shared [equivalent_net $net $point]
  if {$shared ne "NULL"} {
    return [set copied($net) $shared]
  }

  set gate [odb::dbInst_create $block $master "eco1_cell_[incr ::eco1_cell_count]"]
  $gate setLocation {*}$point
  $gate setPlacementStatus PLACED
  lappend ::eco1_added $gate
  set output [odb::dbNet_create $block "eco1_net_[incr ::eco1_net_count]"]
  [$gate findITerm $pin] connect $output
  set copied($net) $output
  foreach {input_pin input_net} [patched_pins $cell] {
    if {[[$master findMTerm $input_pin] getIoType] eq "INPUT"} {
      [$gate findITerm $input_pin] connect [copy_cone $input_net $point]
    }
  }
  return $output
}
