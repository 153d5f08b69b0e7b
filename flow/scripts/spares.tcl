# ============================================================================
# spares.tcl : spare-cell groups for metal-only changes
# ============================================================================

source [file join [file dirname [info script]] sites.tcl]

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set pitch  $::env(SPARE_PITCH)
set taken  [taken_sites $block]

# Group contents
# Cells in placement order, largest first. The gates have drive 2, so that
# each drives a wire as long as the grid's reach within the slew limit at ss.
set full_group {
  dff    sky130_fd_sc_hd__dfxtp_1
  dfr    sky130_fd_sc_hd__dfrtp_1
  xor    sky130_fd_sc_hd__xor2_2
  mux    sky130_fd_sc_hd__mux2_2
  aoi    sky130_fd_sc_hd__a21oi_2
  buf    sky130_fd_sc_hd__buf_4
  nand0  sky130_fd_sc_hd__nand2_2
  nand1  sky130_fd_sc_hd__nand2_2
  nor0   sky130_fd_sc_hd__nor2_2
  nor1   sky130_fd_sc_hd__nor2_2
  inv0   sky130_fd_sc_hd__inv_2
  inv1   sky130_fd_sc_hd__inv_2
  diode0 sky130_fd_sc_hd__diode_2
  diode1 sky130_fd_sc_hd__diode_2
}
set channel_group {
  dff    sky130_fd_sc_hd__dfxtp_1
  mux    sky130_fd_sc_hd__mux2_2
  nand0  sky130_fd_sc_hd__nand2_2
  nor0   sky130_fd_sc_hd__nor2_2
  inv0   sky130_fd_sc_hd__inv_2
  inv1   sky130_fd_sc_hd__inv_2
  diode0 sky130_fd_sc_hd__diode_2
}
set tie_master sky130_fd_sc_hd__conb_1

# Active-low inputs, tied high
set tied_high {RESET_B SET_B}

# One group around a point
# The tie cell keeps a free site on either side, as every conb_1 does in this
# layout. Inputs go to the tie net, clock pins included; outputs stay open.
# The cells are fixed and kept from repair, except the flip-flops, which the
# tree builder refuses to see under dont_touch.
proc add_group {name contents x y} {
  upvar db db block block taken taken tie_master tie_master tied_high tied_high
  set low  [odb::dbNet_create $block ${name}_lo]
  set high "NULL"
  set cells {}
  foreach {role master_name} $contents {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares.tcl: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master ${name}_$role]
    place_near $block $inst $x $y 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[lsearch -exact $tied_high [[$iterm getMTerm] getName]] >= 0} {
        if {$high eq "NULL"} {
          set high [odb::dbNet_create $block ${name}_hi]
        }
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
    lappend cells $inst
  }
  set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${name}_tie]
  place_near $block $tie $x $y 1
  [$tie findITerm LO] connect $low
  if {$high ne "NULL"} {
    [$tie findITerm HI] connect $high
    $high setDoNotTouch 1
  }
  $low setDoNotTouch 1
  $tie setDoNotTouch 1
  lappend cells $tie
  return $cells
}

# Standard-cell area
# The SRAM block is the soft blockage over the SRAMs, their channels and
# halos. The rest of the core is an area west of it and a strip north of it.
set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

set sram_box {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    set sram_box [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}
if {[llength $sram_box] != 4} {
  error "spares.tcl: no soft blockage over the SRAM block"
}
lassign $sram_box sram_left sram_bottom sram_right sram_top

set areas [list \
  west  [list $core_left $core_bottom $sram_left $core_top] \
  north [list $sram_left $sram_top $core_right $core_top] \
]

# Lane capture zone
# The capture registers stand within 20 um of their lane pins on the north
# edge, with rx_fclk's spine among them; no spare cell goes there.
set lane_xs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^rx_(d\[[0-9]+\]|v|fclk)$} [$bterm getName]]} {
    lappend lane_xs [expr {[[$bterm getBBox] xCenter] / double($dbu)}]
  }
}
set zone_left   [expr {[tcl::mathfunc::min {*}$lane_xs] - 20.0}]
set zone_right  [expr {[tcl::mathfunc::max {*}$lane_xs] + 20.0}]
set zone_bottom [expr {$core_top - $::env(SPARE_LANE_ZONE)}]

# Grid groups
# Each area is split into equal cells no wider or taller than the pitch, with
# a group at the centre of each, so that no point of the area lies further
# than half a pitch along each axis from a group. A group whose cells could
# reach the lane zone moves south of it.
set count 0
set spare_cells 0
foreach {area box} $areas {
  lassign $box left bottom right top
  set columns [expr {int(ceil(($right - $left) / $pitch))}]
  set rows    [expr {int(ceil(($top - $bottom) / $pitch))}]
  set step_x  [expr {($right - $left) / $columns}]
  set step_y  [expr {($top - $bottom) / $rows}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$left + ($column + 0.5) * $step_x}]
      set y [expr {$bottom + ($row + 0.5) * $step_y}]
      if {$x > $zone_left - 30.0 && $x < $zone_right + 30.0 && $y > $zone_bottom - 15.0} {
        set y [expr {$zone_bottom - 15.0}]
      }
      set name [format "%sg%03d" $prefix $count]
      incr spare_cells [llength [add_group $name $full_group $x $y]]
      incr count
    }
  }
  puts [format "Spare groups in the %s area: %d x %d at %.1f x %.1f um" $area $columns $rows $step_x $step_y]
}

# Channel groups beside the SRAM read registers
# The read registers stand in the middle channel at the dout1 pins, too far
# from the grid, so each SRAM gets a small group at the middle of its pins,
# half-way across the channel. The rows nearest the pins stay for the
# registers.
set srams {}
set pin_ys {}
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set xs {}
  foreach iterm [$sram getITerms] {
    if {[string match {dout1*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set pin [$iterm getBBox]
      lappend xs [expr {[$pin xCenter] / double($dbu)}]
      lappend pin_ys [expr {[$pin yCenter] / double($dbu)}]
    }
  }
  if {[llength $xs] == 0} {
    error "spares.tcl: [$sram getName] has no connected dout1 pin"
  }
  lappend srams [list [$sram getName] [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]]
}
set channel_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0}]
set channel_count 0
foreach entry [lsort -dictionary -index 0 $srams] {
  set name [format "%sc%d" $prefix $channel_count]
  incr spare_cells [llength [add_group $name $channel_group [lindex $entry 1] $channel_y]]
  incr channel_count
}

set area 0.0
foreach inst [$block getInsts] {
  if {[string match "${prefix}*" [$inst getName]]} {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "Spare groups: %d on the grid, %d in the SRAM channel, %d cells, %.0f um2" \
  $count $channel_count $spare_cells $area]
