# ============================================================================
# place.tcl : fixed registers and regions for global placement
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Sites taken in each row, and placement of single cells on free sites
source [file join [file dirname [info script]] sites.tcl]
set taken [taken_sites $block]

# Registers whose D pins a net drives directly
proc registers_on {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend registers [$iterm getInst]
    }
  }
  return $registers
}

# Capture registers under their lane pins
# Each lane has one register for each clock edge, within 20 um of its pin.
set count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^rx_(d\[[0-9]+\]|v)$} [$bterm getName]]} continue
  set pin [$bterm getBBox]
  set x   [expr {[$pin xCenter] / double($dbu)}]
  set y   [expr {[$pin yCenter] / double($dbu)}]
  foreach inst [registers_on [$bterm getNet]] {
    place_near $block $inst $x $y
    incr count
  }
}
puts "Capture registers fixed: $count"

# SRAM read registers beside the dout1 pins
# Read data arrives after the falling edge, so only a short wire may lie
# between a dout1 pin and its register.
set count 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  foreach iterm [$sram getITerms] {
    if {![string match {dout1*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set x   [expr {[$pin xCenter] / double($dbu)}]
    set y   [expr {[$pin yCenter] / double($dbu)}]
    foreach inst [registers_on [$iterm getNet]] {
      place_near $block $inst $x $y
      incr count
    }
  }
}
puts "SRAM read registers fixed: $count"

# Tie cells of the SRAM inputs beside their pins
# The write port's constant inputs have tie cells of their own, which the
# placer would otherwise leave in the channels. They are also kept from
# repair, which would hand their pins to tie cells elsewhere.
set count 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set x   [expr {[$pin xCenter] / double($dbu)}]
    set y   [expr {[$pin yCenter] / double($dbu)}]
    foreach driver [[$iterm getNet] getITerms] {
      set inst [$driver getInst]
      if {![$driver isOutputSignal] || [$inst isFixed]} continue
      set inputs 0
      foreach other [$inst getITerms] {
        incr inputs [$other isInputSignal]
      }
      if {$inputs == 0} {
        place_near $block $inst $x $y
        $inst setDoNotTouch 1
        incr count
      }
    }
  }
}
puts "SRAM tie cells fixed: $count"

# Placement regions of the floorplan
# The west holds the loops in the south, the matched filter in the middle and
# the configuration registers in the north. The strip under the lanes holds
# the FIFO, and the north-east above the SRAMs the back end of the data path.
# Each region holds every cell of its units, and the placer's repair buffers
# join the region of their driver.
set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set height      [expr {$core_top - $core_bottom}]

# The placement blockages cover the SRAMs, their channels and their halo.
set sram_left $core_right
set sram_top  $core_bottom
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set sram_left [expr {min($sram_left, [$box xMin] / double($dbu))}]
  set sram_top  [expr {max($sram_top, [$box yMax] / double($dbu))}]
}
set west_width [expr {$sram_left - $core_left}]

set lane_xs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^rx_} [$bterm getName]]} {
    lappend lane_xs [expr {[[$bterm getBBox] xCenter] / double($dbu)}]
  }
}
set lanes_left  [tcl::mathfunc::min {*}$lane_xs]
set lanes_right [tcl::mathfunc::max {*}$lane_xs]

# Region bounds
# The regions keep 10 um clear of the SRAM block, because legalisation that
# follows may shift cells at their edges.
set west_right    [expr {$sram_left - 10.0}]
set east_bottom   [expr {$sram_top + 10.0}]
set lane_strip    [expr {$core_top - 100.0}]
set loops_top     [expr {$core_bottom + 0.35 * $height}]
set filter_left   [expr {$core_left + 0.2 * $west_width}]
set filter_top    [expr {$core_bottom + 0.7 * $height}]
set config_bottom [expr {$core_bottom + 0.75 * $height}]
set config_right  [expr {$core_left + 0.4 * $west_width}]

set regions [list \
  rx_fifo        {u_fifo} \
    [list [list $lanes_left $lane_strip $lanes_right $core_top]] \
  cfg_regs       {u_cfg} \
    [list [list $core_left $config_bottom $config_right $core_top]] \
  matched_filter {u_core.u_matched_filter} \
    [list [list $filter_left $loops_top $west_right $filter_top]] \
  loops          {u_core.u_timing_recovery u_core.u_carrier_recovery} \
    [list [list $core_left $core_bottom $west_right $loops_top]] \
  north_east     {u_core.u_delay_line u_core.u_diff_align u_core.u_correlator u_core.u_normalizer u_core.u_err_stream} \
    [list [list $sram_left $east_bottom $core_right $lane_strip] [list $lanes_right $lane_strip $core_right $core_top]] \
]

foreach {name units boxes} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set box_area 0.0
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] left bottom right top
    odb::dbBox_create $region $left $bottom $right $top
    set box_area [expr {$box_area + double($right - $left) * ($top - $bottom) / ($dbu * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} continue
    foreach unit $units {
      if {[string match "$unit.*" [$inst getName]]} {
        $group addInst $inst
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        break
      }
    }
  }
  puts [format "Region %-14s %6.0f um2 of cells in %8.0f um2, %4.1f%%" $name $cell_area $box_area [expr {100 * $cell_area / $box_area}]]
}
