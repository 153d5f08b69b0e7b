# ============================================================================
# floorplan.tcl : die and core from the synthesized cell area
# ============================================================================

set utilization 0.46
set margin      10.0
set pin_layer   met2

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]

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

# Core area at the target utilization
# Utilization counts cells, taps and macros over the core.
set core_area [expr {($cell_area + $macro_area * (1 - $tap_share)) / ($utilization - $tap_share)}]

# Die of 2:1, north edge long
# The die's half width is put on a track of the pin layer, so that rx_fclk
# can stand exactly at the horizontal centre.
set layer  [$tech findLayer $pin_layer]
set pitch  [expr {[$layer getPitch] / double($dbu)}]
set offset [expr {[$layer getOffset] / double($dbu)}]
set height [expr {(6 * $margin + sqrt(4 * $margin * $margin + 8 * $core_area)) / 4}]
set height [expr {$offset + $pitch * ceil(($height - $offset) / $pitch)}]
set width  [expr {2 * $height}]

# Core on the site grid
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width  [expr {[$site getWidth] / double($dbu)}]
set site_height [expr {[$site getHeight] / double($dbu)}]
set core_left   [expr {$site_width * ceil($margin / $site_width)}]
set core_bottom [expr {$site_height * ceil($margin / $site_height)}]
set core_right  [expr {$width - $core_left}]
set core_top    [expr {$core_bottom + $site_height * floor(($height - 2 * $core_bottom) / $site_height)}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]

set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, taps %.0f um2 expected" \
  $cell_area $macro_area [expr {$tap_share * ($core_area - $macro_area)}]]
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $width $height [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] \
  [expr {100 * ($cell_area + $macro_area + $tap_share * ($core_area - $macro_area)) / $core_area}]]
