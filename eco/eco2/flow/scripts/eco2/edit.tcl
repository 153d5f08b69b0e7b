# ============================================================================
# edit.tcl : ECO 2 netlist edits on spare cells
# ============================================================================

foreach name {ECO_INPUT ECO_DIR SPARE_PREFIX VALID_REGISTER ZERO_REGISTER REVISION_STRAPS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "eco2: FAIL, $name is not set"
    exit 1
  }
}
set work_dir $::env(ECO_DIR)
file mkdir $work_dir

proc stop {text} {
  puts "eco2: FAIL, $text"
  exit 1
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc micron {value} {
  return [expr {$value / 1000.0}]
}

# A pin is taken at its cell's centre, within a few microns of the pin
proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc find_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stop "$pattern matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  stop "[$inst getName] drives no net"
}

# ----------------------------------------------------------------------------
# Step 1: release database
# ----------------------------------------------------------------------------
read_db $::env(ECO_INPUT)
set block  [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)
set touched [dict create]

# ----------------------------------------------------------------------------
# Step 2: registers and the loads of the valid
# ----------------------------------------------------------------------------
# The scan data pin of the next register stays on the valid register, so
# that every chain keeps its order. Every other load moves.
set valid_register [find_register $::env(VALID_REGISTER)]
set zero_register  [find_register $::env(ZERO_REGISTER)]
set valid_net [output_net $valid_register]
set zero_net  [output_net $zero_register]

set moved {}
set kept  {}
foreach iterm [$valid_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    lappend kept $iterm
  } else {
    lappend moved $iterm
  }
}
if {[llength $moved] == 0} {
  stop "[$valid_net getName] has no functional load"
}
set sum_x 0
set sum_y 0
foreach iterm $moved {
  lassign [iterm_point $iterm] x y
  incr sum_x $x
  incr sum_y $y
}
set load_centre [list [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]]
puts [format "eco2: valid %s drives %s: %d functional loads around (%.1f, %.1f) um, %d scan loads kept: %s" \
  [$valid_register getName] [$valid_net getName] [llength $moved] \
  [micron [lindex $load_centre 0]] [micron [lindex $load_centre 1]] [llength $kept] [lmap iterm $kept {pin_name $iterm}]]

# ----------------------------------------------------------------------------
# Step 3: spare group nearest the loads
# ----------------------------------------------------------------------------
# A group qualifies if it holds the cells of the new logic.
set roles {inv0 nor0 buf}
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^(${prefix}\[a-z\]+\[0-9\]+)_(\[a-z\]+\[0-9\]*)\$" [$inst getName] -> group role]} {
    dict set groups $group $role $inst
  }
}
set best ""
foreach group [dict keys $groups] {
  set cells [dict get $groups $group]
  if {[llength [lmap role $roles {if {[dict exists $cells $role]} {set role} else continue}]] != [llength $roles]} {
    continue
  }
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  dict for {role inst} $cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set centre [list [expr {int(($x0 + $x1) / 2)}] [expr {int(($y0 + $y1) / 2)}]]
  set reach [distance $centre $load_centre]
  if {$best eq "" || $reach < [lindex $best 1]} {
    set best [list $group $reach $centre]
  }
}
if {$best eq ""} {
  stop "no spare group holds $roles"
}
lassign $best group reach group_centre
set spare [dict get $groups $group]
set inverter [dict get $spare inv0]
set gate     [dict get $spare nor0]
set driver   [dict get $spare buf]
puts [format "eco2: group %s at (%.1f, %.1f) um, %.1f um from the loads" $group \
  [micron [lindex $group_centre 0]] [micron [lindex $group_centre 1]] [micron $reach]]

# ----------------------------------------------------------------------------
# Step 4: point of the zero-power flag nearest the group
# ----------------------------------------------------------------------------
# The flag's own net and the outputs of buffers behind it carry the flag. An
# inverter's output carries its complement and is not used.
set candidates [list $zero_net]
set queue [list $zero_net]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match "*__buf_*" [$master getName]] || [string match "*__clkbuf_*" [$master getName]]} {
      set next [output_net [$iterm getInst]]
      lappend candidates $next
      lappend queue $next
    } elseif {[string match "*__inv_*" [$master getName]]} {
      puts "eco2: zero-power complement [[output_net [$iterm getInst]] getName] after [[$iterm getInst] getName] not used"
    }
  }
}
set flag ""
foreach net $candidates {
  foreach iterm [$net getITerms] {
    set reach_flag [distance [iterm_point $iterm] $group_centre]
    puts [format "eco2: zero-power point %s on %s, %.1f um from %s" [pin_name $iterm] [$net getName] [micron $reach_flag] $group]
    if {$flag eq "" || $reach_flag < [lindex $flag 1]} {
      set flag [list $net $reach_flag]
    }
  }
}
lassign $flag flag_net flag_reach
puts [format "eco2: zero-power flag taken from %s, %.1f um from %s" [$flag_net getName] [micron $flag_reach] $group]

# ----------------------------------------------------------------------------
# Step 5: marks off the cells and nets of the edit
# ----------------------------------------------------------------------------
set tie_net [[$inverter findITerm A] getNet]
set marked_cells [list $inverter $gate $driver]
set marked_nets  [list $tie_net]
foreach strap $::env(REVISION_STRAPS) {
  lassign [split $strap :] tie_name from_pin to_pin
  set tie [$block findInst $tie_name]
  if {$tie eq "NULL"} {
    stop "no revision cell $tie_name"
  }
  lappend marked_cells $tie
  lappend marked_nets [[$tie findITerm $from_pin] getNet] [[$tie findITerm $to_pin] getNet]
}
foreach object [concat $marked_cells $marked_nets] {
  if {![$object isDoNotTouch]} {
    stop "[$object getName] is not marked don't-touch in the release"
  }
  $object setDoNotTouch 0
}
puts "eco2: don't-touch cleared on [llength $marked_cells] cells and [llength $marked_nets] nets: [lmap object [concat $marked_cells $marked_nets] {$object getName}]"

# ----------------------------------------------------------------------------
# Step 6: offered valid from the spare cells
# ----------------------------------------------------------------------------
# NOR2 of the inverted valid and the flag is valid AND NOT zero; the group's
# drive-4 buffer takes over the loads.
foreach {inst pins} [list $inverter {A} $gate {A B} $driver {A}] {
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $tie_net} {
      stop "[pin_name $iterm] is not on [$tie_net getName]"
    }
    $iterm disconnect
  }
}
dict set touched [$tie_net getName] 1

set inverted [odb::dbNet_create $block eco2_valid_n]
set offered  [odb::dbNet_create $block eco2_offered]
set buffered [odb::dbNet_create $block eco2_offered_buf]
[$inverter findITerm A] connect $valid_net
[$inverter findITerm Y] connect $inverted
[$gate findITerm A] connect $inverted
[$gate findITerm B] connect $flag_net
[$gate findITerm Y] connect $offered
[$driver findITerm A] connect $offered
[$driver findITerm X] connect $buffered
foreach iterm $moved {
  set name [pin_name $iterm]
  $iterm disconnect
  $iterm connect $buffered
  puts "eco2: load $name moved from [$valid_net getName] to [$buffered getName]"
}
foreach net [list $valid_net $flag_net $inverted $offered $buffered] {
  dict set touched [$net getName] 1
}
write_db $work_dir/eco2_1_logic.odb

# ----------------------------------------------------------------------------
# Step 7: revision straps
# ----------------------------------------------------------------------------
# Each reader of a revision bit moves from one output of its tie cell to the
# other, onto the net that the tie cell already drives there.
foreach strap $::env(REVISION_STRAPS) {
  lassign [split $strap :] tie_name from_pin to_pin
  set tie [$block findInst $tie_name]
  set from_net [[$tie findITerm $from_pin] getNet]
  set to_net   [[$tie findITerm $to_pin] getNet]
  set readers [lmap iterm [$from_net getITerms] {if {[$iterm getInst] eq $tie} continue; set iterm}]
  if {[llength $readers] == 0} {
    stop "$tie_name/$from_pin drives no reader"
  }
  foreach iterm $readers {
    set name [pin_name $iterm]
    $iterm disconnect
    $iterm connect $to_net
    puts "eco2: revision reader $name moved from $tie_name/$from_pin to $tie_name/$to_pin"
  }
  dict set touched [$from_net getName] 1
  dict set touched [$to_net getName] 1
}

# ----------------------------------------------------------------------------
# Step 8: marks set again
# ----------------------------------------------------------------------------
foreach object [concat $marked_cells $marked_nets] {
  $object setDoNotTouch 1
}
puts "eco2: don't-touch set again on [llength $marked_cells] cells and [llength $marked_nets] nets"
write_db $work_dir/eco2_2_revision.odb

# ----------------------------------------------------------------------------
# Step 9: old wires of the touched nets, database and lists
# ----------------------------------------------------------------------------
set layers [dict create]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          dict set layers [$layer getName] 1
        }
      } else {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
    odb::dbWire_destroy $wire
  }
}
puts "eco2: layers of the old wires: [lsort [dict keys $layers]]"

set list [open $work_dir/touched_nets.txt w]
puts $list [join [lsort [dict keys $touched]] \n]
close $list
set list [open $work_dir/old_layers.txt w]
puts $list [join [lsort [dict keys $layers]] \n]
close $list

set list [open $work_dir/spare_cells.tsv w]
puts $list "# Spare cells used by ECO 2, written by flow/scripts/eco2/edit.tcl"
puts $list "# cell\tmaster\tpin\tnet"
foreach inst [list $inverter $gate $driver] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set net [$iterm getNet]
      puts $list [join [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
        [expr {$net eq "NULL" ? "-" : [$net getName]}]] \t]
    }
  }
}
close $list

write_db $work_dir/edited.odb
write_def $work_dir/edited.def
puts "eco2: summary: group $group, spare cells [lmap inst [list $inverter $gate $driver] {$inst getName}], [llength $moved] loads moved, [dict size $touched] nets touched: [lsort [dict keys $touched]]"
