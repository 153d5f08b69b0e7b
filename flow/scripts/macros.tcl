# ============================================================================
# macros.tcl : SRAM block in the south-east of the core
# ============================================================================

set channel      60.0
set edge_channel 40.0
lassign $::env(MACRO_PLACE_HALO) halo

# Top edges stand 0.8 um above a line of the router's 6.9 um grid, a place
# at which the pins of this kit's SRAMs route clean.
set grid        6.9
set grid_offset 0.8

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set site_width  [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# SRAMs, in the order of their names
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend names [$inst getName]
  }
}
set names [lsort -dictionary $names]
if {[llength $names] != 6} {
  error "macros.tcl: expected six SRAMs, found [llength $names]"
}
set master [[$block findInst [lindex $names 0]] getMaster]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Orientation
# Each row turns its read port (dout1) towards the middle channel, which
# holds the read registers.
set read_box [[lindex [[$master findMTerm {dout1[0]}] getMPins] 0] getBBox]
if {[$read_box yMin] > [$master getHeight] / 2} {
  set orientations {R0 MX}
} else {
  set orientations {MX R0}
}

# Rows, south then north
set row_bottoms {}
set top [expr {$core_bottom + $edge_channel - $channel}]
foreach row {0 1} {
  set top [expr {$top + $channel + $height}]
  set top [expr {$grid_offset + $grid * ceil(($top - $grid_offset) / $grid)}]
  lappend row_bottoms [expr {$top - $height}]
}

# Columns, west to east, the east one at the edge channel
set column_lefts {}
foreach column {2 1 0} {
  set left [expr {$core_right - $edge_channel - $width - $column * ($width + $channel)}]
  lappend column_lefts [expr {$core_left + $site_width * floor(($left - $core_left) / $site_width)}]
}

# Placement, row by row
foreach name $names index {0 1 2 3 4 5} {
  set row    [expr {$index / 3}]
  set column [expr {$index % 3}]
  set x [lindex $column_lefts $column]
  set y [lindex $row_bottoms $row]
  place_macro -macro_name $name -location [list $x $y] -orientation [lindex $orientations $row] -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "SRAM %s at (%.2f, %.2f) %s" $name $x $y [lindex $orientations $row]]
}

# Soft blockage over the SRAMs, their channels and the halo
# Logic placed in the channels crowds the routes into the SRAM pins, but
# buffers, tie cells and the read registers may still stand there.
set block_left [expr {[lindex $column_lefts 0] - $halo}]
set block_top  [expr {[lindex $row_bottoms 1] + $height + $halo}]
set blockage [odb::dbBlockage_create $block \
  [expr {round($block_left * $dbu)}] [$core yMin] [$core xMax] [expr {round($block_top * $dbu)}]]
$blockage setSoft
puts [format "SRAM block from x %.2f to the core edge, y up to %.2f" $block_left $block_top]
