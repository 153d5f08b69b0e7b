# ============================================================================
# pins.tcl : ports on the north and south edges
# ============================================================================

set layer       met2
set axi_pitch   6.0
set err_pitch   10.0
set south_pitch 10.0
set scan_pitch  20.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_left   [expr {[$die xMin] / double($dbu)}]
set die_right  [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top    [expr {[$die yMax] / double($dbu)}]
set centre     [expr {($die_left + $die_right) / 2}]

# Lane pitch of 40 um, in whole tracks so that every lane pin stands on one
set track      [expr {[[[[ord::get_db] getTech] findLayer $layer] getPitch] / double($dbu)}]
set lane_pitch [expr {$track * round(40.0 / $track)}]

# Ports whose names match, in dictionary order
proc ports_matching {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# A row of ports from x eastwards, on the edge at y
proc place_row {ports layer x pitch y} {
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# ADC lanes, rx_fclk at the die centre
set lanes {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend lanes "rx_d\[$bit\]"
}
lappend lanes rx_fclk rx_v
for {set bit 10} {$bit < 20} {incr bit} {
  lappend lanes "rx_d\[$bit\]"
}
foreach lane $lanes {
  if {[$block findBTerm $lane] eq "NULL"} {
    error "pins.tcl: no port $lane"
  }
}
set lanes_west [expr {$centre - [lsearch $lanes rx_fclk] * $lane_pitch}]
set lanes_east [expr {$lanes_west + ([llength $lanes] - 1) * $lane_pitch}]
place_row $lanes $layer $lanes_west $lane_pitch $die_top

# AXI4-Lite west of the lanes, channels in the order AW, W, B, AR, R
set axi {}
foreach channel {aw w b ar r} {
  lappend axi {*}[ports_matching $block "^s_axil_$channel\[a-z\]"]
}
set span [expr {([llength $axi] - 1) * $axi_pitch}]
set x    [expr {($die_left + $lanes_west - $lane_pitch - $span) / 2}]
place_row $axi $layer $x $axi_pitch $die_top

# Error stream east of the lanes
set stream [ports_matching $block {^err_}]
set span   [expr {([llength $stream] - 1) * $err_pitch}]
set x      [expr {($lanes_east + $lane_pitch + $die_right - $span) / 2}]
place_row $stream $layer $x $err_pitch $die_top

# Resets and clocks on the south edge, just west of the SRAM block, clk_core
# nearest to it
# The placement blockages cover the SRAMs, their channels and their halo.
set block_left $die_right
foreach blockage [$block getBlockages] {
  set block_left [expr {min($block_left, [[$blockage getBBox] xMin] / double($dbu))}]
}
set south [concat [ports_matching $block {^rst_}] [ports_matching $block {^clk_}]]
set x     [expr {$block_left - $south_pitch * [llength $south]}]
place_row $south $layer $x $south_pitch $die_bottom
set south_west $x

# Scan ports on the south edge, west part
set scan [ports_matching $block {^scan_}]
set span [expr {([llength $scan] - 1) * $scan_pitch}]
set x    [expr {($die_left + $south_west - $span) / 2}]
place_row $scan $layer $x $scan_pitch $die_bottom

# Every signal port placed
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} continue
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    error "pins.tcl: port [$bterm getName] has no place"
  }
}
