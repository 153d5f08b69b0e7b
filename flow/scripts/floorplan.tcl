# ============================================================================
# floorplan.tcl : utilization of the netlist in the frozen outline
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]

# Revision tie cells
# Their constant outputs would otherwise be handed to new tie cells beside
# each reader, and the cells removed, leaving nothing to change in metal.
set revision_cells 0
foreach inst [$block getInsts] {
  if {[string match $::env(REVISION_CELLS) [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr revision_cells
  }
}
if {$revision_cells != 8} {
  error "floorplan.tcl: $revision_cells revision tie cells match $::env(REVISION_CELLS), expected 8"
}

# Cell and macro area
# Scan flops replace the plain ones after this step, so each flop is counted
# at the area of its scan twin.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set scan_twin [$db findMaster [regsub {__(e?df)} [$master getName] {__s\1}]]
  if {$scan_twin ne "NULL"} {
    set master $scan_twin
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Tap share of the rows
# The taps stand in a checkerboard, one in each row every twice the tap distance.
set tap_distance 14.0
set tap_master   [$db findMaster $::env(TAP_CELL_NAME)]
set tap_share    [expr {[$tap_master getWidth] / double($dbu) / (2 * $tap_distance)}]

# Utilization in the frozen outline
# The die and core are fixed at the RTL freeze (DIE_AREA and CORE_AREA of the
# layout settings), so a change of cell area moves the utilization and never
# the outline. Utilization counts cells, taps and macros over the core.
lassign $::env(DIE_AREA) die_left die_bottom die_right die_top
lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set tap_area  [expr {$tap_share * ($core_area - $macro_area)}]

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, taps %.0f um2 expected" \
  $cell_area $macro_area $tap_area]
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] \
  [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
