# ============================================================================
# route.tcl : ECO 2 routing of the touched nets alone
# ============================================================================

foreach name {ECO_DIR ROUTE_LAYERS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "eco2_route: FAIL, $name is not set"
    exit 1
  }
}
set work_dir $::env(ECO_DIR)

proc stop {text} {
  puts "eco2_route: FAIL, $text"
  exit 1
}

# ----------------------------------------------------------------------------
# Step 1: edited database and the touched nets
# ----------------------------------------------------------------------------
read_db $work_dir/edited.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set touched [dict create]
foreach name [split [string trim [read [open $work_dir/touched_nets.txt]]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    stop "no net $name"
  }
  dict set touched $name 1
}
set cells_before [llength [$block getInsts]]
set route_layers $::env(ROUTE_LAYERS)
set bottom_layer [lindex $route_layers 0]
set top_layer    [lindex $route_layers end]

# ----------------------------------------------------------------------------
# Step 2: every other net held as special wiring
# ----------------------------------------------------------------------------
# The router moves any regular wire that is in its way, clock trunks too, and
# fixed wires stall it. Special wiring is an obstacle that it never moves, so
# each held net is carried over shape by shape.
set held 0
set shapes 0
set itr   [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          stop "[$net getName] holds a via of the block, which this step does not carry"
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco2_route: $held nets held as special wiring, $shapes shapes"

# ----------------------------------------------------------------------------
# Step 3: fill off the routing layers
# ----------------------------------------------------------------------------
# The finishing step makes the fill of these layers again.
set removed 0
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] in $route_layers} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
puts "eco2_route: $removed fill shapes taken off $route_layers"

# ----------------------------------------------------------------------------
# Step 4: global and detailed routing of the touched nets
# ----------------------------------------------------------------------------
# Antennas are mended by metal alone, since no cell may be added.
set_routing_layers -signal $bottom_layer-$top_layer
global_route -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -bridge_antennas -no_timing -output_drc $work_dir/route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Step 5: checks
# ----------------------------------------------------------------------------
if {[llength [$block getInsts]] != $cells_before} {
  stop "the router changed the cell count from $cells_before to [llength [$block getInsts]]"
}
set faults 0
if {[file exists $work_dir/route_drc.rpt] && [file size $work_dir/route_drc.rpt] > 0} {
  puts "eco2_route: routing left violations, see $work_dir/route_drc.rpt"
  incr faults
}
set wiring [check_wiring]
if {$wiring} {
  puts "eco2_route: $wiring wiring faults"
  incr faults
}
set antennas [check_antennas -verbose]
if {$antennas} {
  puts "eco2_route: $antennas antenna violations"
  incr faults
}
dict for {name value} $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  set pins [llength [$net getITerms]]
  if {$wire eq "NULL"} {
    if {$pins > 1} {
      puts "eco2_route: $name with $pins pins has no wire"
      incr faults
    }
    puts "eco2_route: net $name: no wire ($pins pin)"
    continue
  }
  set layers [dict create]
  set cuts [dict create]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      dict incr cuts [[$shape getTechVia] getName]
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  puts [format "eco2_route: net %s: %d pins, %.1f um of wire on %s, vias %s" $name $pins \
    [expr {[$wire getLength] / 1000.0}] [lsort [dict keys $layers]] [lsort -stride 2 [dict get $cuts]]]
}
# ----------------------------------------------------------------------------
# Step 6: wiring of the touched nets
# ----------------------------------------------------------------------------
# The held nets lose their copies, so that the DEF carries the new wiring of
# the touched nets alone.
foreach net [$block getNets] {
  if {[$net isSpecial] && ![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
}
write_def $work_dir/routed_nets.def
if {$faults} {
  stop "$faults faults"
}
puts "eco2_route: summary: [dict size $touched] nets routed on $bottom_layer to $top_layer, no violation"
