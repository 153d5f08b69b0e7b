# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================
#
# Usage: DEF=placed.def LEF_FILES="tech.lef cells.lef sram.lef" \
#        [FLOW_CONFIG=flow/config.mk] [SPARE_USED=eco/spare_cells.tsv] \
#        openroad -exit -no_init scripts/check_floorplan.tcl

set repo [file dirname [file dirname [file normalize [info script]]]]
set failures 0

proc fail {rule text} {
  global failures
  incr failures
  puts "check_floorplan: FAIL $rule: $text"
}

proc pass {rule text} {
  puts "check_floorplan: ok   $rule: $text"
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "check_floorplan: $failures rules failed"
    exit 1
  }
  puts "check_floorplan: all rules met"
  exit 0
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization 46.0

# The core is sized to 46% from the synthesized netlist with its scan twins and
# the taps, so the figure without placement growth stays within 1 point unless
# the netlist has moved by about 3% of its cell area since the outline was set.
set utilization_tolerance 1.0

# The clock trees, hold repair and lane delay cells add about 2 points after
# placement; a finished layout may hold up to 4 points more than the target.
set routed_growth 4.0

set outline_ratio   2.0
set min_channel     40.0
set lane_pitch      40.0
set lane_span       900.0
set south_reach     150.0
set chain_count     8
set chain_spread    0.10
set signal_layers   {met1 met2 met3 met4}
set grid_layers     {met1 met4 met5}
set lane_pattern    {^rx_(d\[[0-9]+\]|v)$}

# Spare groups
# 133 grid groups over the standard-cell area and 6 channel groups beside
# the SRAM read registers, each cell named after its group and role, and
# every group with its own tie cell. Active-low inputs are tied high, every
# other input low.
set spare_grid_groups    133
set spare_channel_groups 6
set spare_grid_contents {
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
  tie    sky130_fd_sc_hd__conb_1
}
set spare_channel_contents {
  dff    sky130_fd_sc_hd__dfxtp_1
  mux    sky130_fd_sc_hd__mux2_2
  nand0  sky130_fd_sc_hd__nand2_2
  nor0   sky130_fd_sc_hd__nor2_2
  inv0   sky130_fd_sc_hd__inv_2
  inv1   sky130_fd_sc_hd__inv_2
  diode0 sky130_fd_sc_hd__diode_2
  tie    sky130_fd_sc_hd__conb_1
}
set spare_tied_high {RESET_B SET_B}

# Manhattan reach from a logic cell to the nearest group (um). Each SRAM's eight read registers stand at its dout1
# pins, which span about 180 um, with the channel group at their middle, so
# the farthest is about 90 um along the channel plus the rows across it
# (101.2 um on the first placed trial).
set spare_reach         150.0
set read_register_reach 110.0
set revision_count      8

# Cells that placement repair adds, by the names the resizer gives them
set growth_pattern {^(input|output|rebuffer|split|wire|max_length|max_cap|load_slew|fanout|clone|place)[0-9]+$}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {DEF LEF_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail inputs "$name is not set"
  }
}
if {$failures > 0} {
  finish
}
set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "$repo/flow/config.mk"}]
foreach file [concat $::env(LEF_FILES) [list $::env(DEF) $config_file]] {
  if {![file readable $file]} {
    fail inputs "cannot read $file"
  }
}
if {$failures > 0} {
  finish
}

# Flow settings, as make sees them in the layout configuration
proc config_value {name} {
  global config_file
  set rule "print-%:\n\t@echo \$(\$*)\n"
  if {[catch {exec make --no-print-directory -s -f $config_file -f - print-$name << $rule} value]} {
    fail inputs "cannot read $name from $config_file: $value"
    return ""
  }
  return [string trim $value]
}

foreach file $::env(LEF_FILES) {
  read_lef $file
}
read_def $::env(DEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top
lassign $core core_left core_bottom core_right core_top
set die_width  [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set centre     [expr {($die_left + $die_right) / 2}]

set spare_prefix [config_value SPARE_PREFIX]
if {$spare_prefix eq ""} {
  fail inputs "SPARE_PREFIX of the layout settings is empty"
  finish
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
if {abs($die_width - $outline_ratio * $die_height) > $site_width} {
  fail outline [format "die %.2f x %.2f um is not 2:1" $die_width $die_height]
} else {
  pass outline [format "die %.2f x %.2f um, north edge long" $die_width $die_height]
}

# The die and core stand where the frozen outline of the layout settings puts them
foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
  set frozen [config_value $name]
  set moved 0
  if {[llength $frozen] != 4} {
    fail outline "$name of the layout settings is \"$frozen\", not four numbers"
    continue
  }
  foreach actual $box expected $frozen {
    if {abs($actual - $expected) > 0.0005} { set moved 1 }
  }
  if {$moved} {
    fail outline [format "%s is %s um, the frozen outline is %s um" $name [join [lmap value $box {format %.3f $value}]] $frozen]
  } else {
    pass outline "$name at the frozen [join $frozen] um"
  }
}

set core_area  [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set macro_area 0.0
set cell_area  0.0
set growth     0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set spare_area 0.0
set routed 0
foreach inst $cells {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isFiller] || [regexp {__(fill|decap)} [$master getName]]} {
    set routed 1
    continue
  }
  if {[string match "${spare_prefix}*" [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
  if {[regexp $growth_pattern [$inst getName]]} {
    set growth [expr {$growth + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# Spare cells are part of the base layers, so they count as logic cells.
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set placed_utilization [expr {100 * ($cell_area + $growth + $macro_area) / $core_area}]
set spare_points [expr {100 * $spare_area / $core_area}]
set text [format "%.2f%% without placement growth, %.2f%% with it, spare cells %.0f um2 (%.2f points) included" \
  $utilization $placed_utilization $spare_area $spare_points]
if {$routed} {
  # A finished layout also holds the clock trees, hold buffers and delay
  # cells, which the growth pattern does not name, so the figure with
  # everything is judged against the target plus the allowance for them.
  set text [format "%.2f%% of logic cells, taps and macros on the finished layout, spare cells %.0f um2 (%.2f points) included" \
    $placed_utilization $spare_area $spare_points]
  if {$placed_utilization < $target_utilization - $utilization_tolerance
      || $placed_utilization > $target_utilization + $routed_growth} {
    fail utilization "$text, target $target_utilization, at most $routed_growth points of growth"
  } else {
    pass utilization $text
  }
} elseif {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail utilization "$text, target $target_utilization +- $utilization_tolerance"
} else {
  pass utilization $text
}

# ----------------------------------------------------------------------------
# Macros: count, place, spacing, orientation
# ----------------------------------------------------------------------------

set halo_setting [config_value MACRO_PLACE_HALO]
lassign [concat $halo_setting 0 0] halo_x halo_y

if {[llength $macros] != 6} {
  fail macros "[llength $macros] SRAMs, expected 6"
}
set macro_boxes {}
set lefts {}
set bottoms {}
foreach inst $macros {
  set box [box_um [$inst getBBox]]
  lappend macro_boxes $box
  lappend lefts [format %.2f [lindex $box 0]]
  lappend bottoms [format %.2f [lindex $box 1]]
}
if {[llength $macros] > 0} {
  set block_left   [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 0}]]
  set block_bottom [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 1}]]
  set block_right  [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 2}]]
  set block_top    [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 3}]]
  set rows    [llength [lsort -unique $bottoms]]
  set columns [llength [lsort -unique $lefts]]
  set south_east [expr {($block_left + $block_right) / 2 > $centre
                        && ($block_bottom + $block_top) / 2 < ($die_bottom + $die_top) / 2}]
  if {$rows != 2 || $columns != 3 || !$south_east} {
    fail macros "$rows rows and $columns columns, block centre [expr {$south_east ? {} : {not }}]in the south-east"
  } else {
    pass macros [format "two rows of three in the south-east, x %.1f to %.1f, y %.1f to %.1f" \
      $block_left $block_right $block_bottom $block_top]
  }
}

# Channels between macros and to the core edge
set spacing_failures 0
foreach a $macro_boxes name_a [lmap inst $macros {$inst getName}] {
  lassign $a ax0 ay0 ax1 ay1
  foreach {edge gap} [list west [expr {$ax0 - $core_left}] south [expr {$ay0 - $core_bottom}] \
                           east [expr {$core_right - $ax1}] north [expr {$core_top - $ay1}]] {
    if {$gap < $min_channel - 1e-3} {
      fail spacing [format "%s is %.2f um from the core's %s edge" $name_a $gap $edge]
      incr spacing_failures
    }
  }
  foreach b $macro_boxes name_b [lmap inst $macros {$inst getName}] {
    if {[string compare $name_a $name_b] >= 0} continue
    lassign $b bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {max($gap_x, $gap_y) < $min_channel - 1e-3} {
      fail spacing [format "%s and %s are %.2f um apart" $name_a $name_b [expr {max($gap_x, $gap_y)}]]
      incr spacing_failures
    }
  }
}
if {$spacing_failures == 0 && [llength $macros] > 0} {
  pass spacing "every channel at least $min_channel um"
}

# Read port side: the dout1 pins must face a gap of at least a channel, and
# the registers they drive must stand in it, beside their macro.
proc free_space {box side} {
  global macro_boxes core_left core_bottom core_right core_top
  lassign $box x0 y0 x1 y1
  switch $side {
    north { set space [expr {$core_top - $y1}] }
    south { set space [expr {$y0 - $core_bottom}] }
    east  { set space [expr {$core_right - $x1}] }
    west  { set space [expr {$x0 - $core_left}] }
  }
  foreach other $macro_boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$other eq $box} continue
    switch $side {
      north { if {$ox0 < $x1 && $x0 < $ox1 && $oy0 >= $y1} { set space [expr {min($space, $oy0 - $y1)}] } }
      south { if {$ox0 < $x1 && $x0 < $ox1 && $oy1 <= $y0} { set space [expr {min($space, $y0 - $oy1)}] } }
      east  { if {$oy0 < $y1 && $y0 < $oy1 && $ox0 >= $x1} { set space [expr {min($space, $ox0 - $x1)}] } }
      west  { if {$oy0 < $y1 && $y0 < $oy1 && $ox1 <= $x0} { set space [expr {min($space, $x0 - $ox1)}] } }
    }
  }
  return $space
}

set orientation_failures 0
set read_registers {}
foreach inst $macros box $macro_boxes {
  lassign $box x0 y0 x1 y1
  set sides {}
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![string match {dout1*} [[$iterm getMTerm] getName]]} continue
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    set distances [list north [expr {$y1 - $py1}] south [expr {$py0 - $y0}] \
                        east [expr {$x1 - $px1}] west [expr {$px0 - $x0}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    lappend sides $side
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isSequential]} {
        lappend registers [$sink getInst]
      }
    }
  }
  lappend read_registers {*}$registers
  set sides [lsort -unique $sides]
  if {[llength $sides] != 1} {
    fail orientation "[$inst getName] has read pins on sides $sides"
    incr orientation_failures
    continue
  }
  set side [lindex $sides 0]
  set space [free_space $box $side]
  if {$space < $min_channel - 1e-3} {
    fail orientation [format "%s (%s) turns its read pins %s onto %.1f um" \
      [$inst getName] [$inst getOrient] $side $space]
    incr orientation_failures
    continue
  }
  switch $side {
    north { set channel [list $x0 $y1 $x1 [expr {$y1 + $space}]] }
    south { set channel [list $x0 [expr {$y0 - $space}] $x1 $y0] }
    east  { set channel [list $x1 $y0 [expr {$x1 + $space}] $y1] }
    west  { set channel [list [expr {$x0 - $space}] $y0 $x0 $y1] }
  }
  foreach register $registers {
    lassign [box_um [$register getBBox]] rx0 ry0 rx1 ry1
    set cx [expr {($rx0 + $rx1) / 2}]
    set cy [expr {($ry0 + $ry1) / 2}]
    lassign $channel chx0 chy0 chx1 chy1
    if {$cx < $chx0 || $cx > $chx1 || $cy < $chy0 || $cy > $chy1} {
      fail orientation [format "read register %s of %s stands at (%.1f, %.1f), outside its %s channel" \
        [$register getName] [$inst getName] $cx $cy $side]
      incr orientation_failures
    }
  }
}
if {$orientation_failures == 0 && [llength $macros] > 0} {
  pass orientation "read pins of every SRAM face a channel that holds their registers"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set keep_outs {}
foreach inst $macros box $macro_boxes {
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set extra [box_um $halo]
    lassign $extra left bottom right top
  } else {
    lassign [list $halo_x $halo_y $halo_x $halo_y] left bottom right top
  }
  lassign $box x0 y0 x1 y1
  lappend keep_outs [list "halo of [$inst getName]" hard \
    [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]]]
}
foreach blockage [$block getBlockages] {
  set kind [expr {[$blockage isSoft] ? "soft" : "hard"}]
  lappend keep_outs [list "$kind placement blockage" $kind [box_um [$blockage getBBox]]]
}

# A soft blockage over the SRAM channels still admits the registers fixed
# beside the SRAM pins, taps, the ties of SRAM inputs, and the buffers and
# antenna diodes that repair puts in, the diodes beside the SRAM pins that
# they protect. Filler and decap cells, which finishing puts in every gap of
# the rows, carry no logic. Of the spare cells it admits the channel groups
# alone, by name, whatever their masters.
set channel_spares [dict create]
for {set group 0} {$group < $spare_channel_groups} {incr group} {
  foreach {role master_name} $spare_channel_contents {
    dict set channel_spares "${spare_prefix}c${group}_$role" 1
  }
}
set keep_out_failures 0
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set box [box_um [$inst getBBox]]
  set master_name [[$inst getMaster] getName]
  set spare [string match "${spare_prefix}*" [$inst getName]]
  foreach keep_out $keep_outs {
    lassign $keep_out what kind area
    if {![overlap $box $area]} continue
    if {$kind eq "soft"} {
      if {$spare && [dict exists $channel_spares [$inst getName]]} continue
      if {!$spare && ([$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}
          || [[$inst getMaster] isEndCap] || [[$inst getMaster] isFiller]
          || [regexp {__(tap|conb|buf|clkbuf|inv|clkinv|dlygate|dlymetal|diode|fill|decap)} $master_name])} {
        continue
      }
    }
    incr keep_out_failures
    if {$keep_out_failures <= 20} {
      fail keep-out [format "%s (%s) inside the %s" [$inst getName] $master_name $what]
    }
  }
}
if {$keep_out_failures > 20} {
  fail keep-out "$keep_out_failures cells in all"
} elseif {$keep_out_failures == 0} {
  pass keep-out "no cell inside a halo, and only fixed registers, buffers, diodes, decap and the channel spare groups in blockages"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_place {name} {
  global block die_left die_bottom die_right die_top
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set box [$bterm getBBox]
  lassign [box_um $box] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {abs($y1 - $die_top) < 0.01} {
    set side north
  } elseif {abs($y0 - $die_bottom) < 0.01} {
    set side south
  } elseif {abs($x0 - $die_left) < 0.01} {
    set side west
  } elseif {abs($x1 - $die_right) < 0.01} {
    set side east
  } else {
    set side inside
  }
  list $side $x $y [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
}

proc ports_matching {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[regexp $pattern [$bterm getName]] && ![[$bterm getNet] isSpecial]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Sides
set side_failures 0
foreach {pattern side} {^s_axil_ north ^rx_ north ^err_ north ^clk_ south ^rst_ south ^scan_ south} {
  foreach name [ports_matching $pattern] {
    set place [pin_place $name]
    if {[$block findBTerm $name] eq "NULL" || [[lindex [[$block findBTerm $name] getBPins] 0] getPlacementStatus] in {NONE UNPLACED}} {
      fail pins "$name is not placed"
      incr side_failures
    } elseif {[lindex $place 0] ne $side} {
      fail pins "$name is on the [lindex $place 0] edge, expected $side"
      incr side_failures
    }
  }
}
if {$side_failures == 0} {
  pass pins "interfaces north, clocks, resets and scan south"
}

# Lanes: order and pitch about rx_fclk at the die centre
# Each pin may stand half a track of its layer off its place on the 40 um
# grid, since the pin placer puts pins on tracks.
set lanes {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend lanes "rx_d\[$bit\]"
}
lappend lanes rx_fclk rx_v
for {set bit 10} {$bit < 20} {incr bit} {
  lappend lanes "rx_d\[$bit\]"
}
set lane_failures 0
set lane_xs {}
set clock_index [lsearch $lanes rx_fclk]
foreach lane $lanes index [lsearch -all $lanes *] {
  set place [pin_place $lane]
  if {$place eq ""} {
    fail lanes "no port $lane"
    incr lane_failures
    continue
  }
  set x [lindex $place 1]
  set tolerance [expr {[um [[lindex $place 3] getPitch]] / 2 + 0.005}]
  set ideal [expr {$centre + ($index - $clock_index) * $lane_pitch}]
  if {abs($x - $ideal) > $tolerance} {
    fail lanes [format "%s at x %.3f, expected %.3f (lane %d of the %.0f um grid about the centre)" \
      $lane $x $ideal $index $lane_pitch]
    incr lane_failures
  }
  lappend lane_xs $x
}
if {[llength $lane_xs] > 0} {
  set lanes_west [tcl::mathfunc::min {*}$lane_xs]
  set lanes_east [tcl::mathfunc::max {*}$lane_xs]
  if {$lanes_west < $centre - $lane_span / 2 || $lanes_east > $centre + $lane_span / 2} {
    fail lanes [format "lanes span x %.1f to %.1f, outside the middle %.0f um" $lanes_west $lanes_east $lane_span]
    incr lane_failures
  }
  if {$lane_failures == 0} {
    pass lanes [format "22 lane pins in order at %.0f um, rx_fclk at the die centre x %.3f" $lane_pitch $centre]
  }
}

# Interfaces around the lanes
proc span_of {pattern} {
  set xs [lmap name [ports_matching $pattern] {lindex [pin_place $name] 1}]
  if {[llength $xs] == 0} {
    return {}
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}
set axi   [span_of ^s_axil_]
set err   [span_of ^err_]
set south [span_of {^(clk|rst)_}]
set scan  [span_of ^scan_]
set order_failures 0
if {[llength $axi] == 0 || [lindex $axi 1] >= $lanes_west} {
  fail pins "AXI4-Lite pins are not all west of the lanes"
  incr order_failures
}
if {[llength $err] == 0 || [lindex $err 0] <= $lanes_east} {
  fail pins "error stream pins are not all east of the lanes"
  incr order_failures
}
if {[llength $south] == 0 || [llength $macros] == 0
    || [lindex $south 1] >= $block_left || [lindex $south 0] < $block_left - $south_reach} {
  fail pins "clock and reset pins are not within $south_reach um west of the SRAM block"
  incr order_failures
}
if {[llength $scan] == 0 || [lindex $scan 1] >= $centre || ([llength $south] > 0 && [lindex $scan 1] >= [lindex $south 0])} {
  fail pins "scan pins are not in the west part of the south edge"
  incr order_failures
}
if {$order_failures == 0} {
  pass pins [format "AXI west of the lanes, stream east, clocks and resets %.0f um west of the SRAMs, scan south-west" \
    [expr {$block_left - [lindex $south 0]}]]
}

# ----------------------------------------------------------------------------
# Routing layers and power grid
# ----------------------------------------------------------------------------

set min_layer [config_value MIN_ROUTING_LAYER]
set max_layer [config_value MAX_ROUTING_LAYER]
if {$min_layer ne [lindex $signal_layers 0] || $max_layer ne [lindex $signal_layers end]} {
  fail layers "signal routing set to '$min_layer' to '$max_layer', expected met1 to met4"
} else {
  pass layers "signal routing met1 to met4 in the flow settings"
}

# The routed wires themselves are held to met4 by the sign-off command's
# routing check, so only the settings are read here.

set grid_failures 0
set strap_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      # Fill patches of the via stacks are part of the vias
      if {[$shape isVia] || [$shape getWireShapeType] eq "DRCFILL"} continue
      set layer [[$shape getTechLayer] getName]
      dict incr strap_layers $layer
      set vertical [expr {[$shape getDY] > [$shape getDX]}]
      if {$layer ni $grid_layers
          || ($layer eq "met4" && !$vertical) || ($layer eq "met5" && $vertical)} {
        incr grid_failures
        if {$grid_failures <= 5} {
          fail grid [format "%s strap on %s, %s" [$net getName] $layer [expr {$vertical ? "vertical" : "horizontal"}]]
        }
      }
    }
  }
}
foreach layer {met4 met5} {
  if {![dict exists $strap_layers $layer]} {
    fail grid "no straps on $layer"
    incr grid_failures
  }
}
if {$grid_failures == 0} {
  pass grid "straps on [lsort [dict keys $strap_layers]], met4 vertical and met5 horizontal"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc kind_of {master_name} {
  switch -regexp -- $master_name {
    {__(buf|clkbuf|bufbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} { return buffer }
    {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} { return inverter }
    {__dlx(tn|tp)_[0-9]+$} { return latch }
  }
  return other
}

proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [kind_of [[[$driver getInst] getMaster] getName]] ne "buffer"} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Capture registers
set capture {}
foreach inst $cells {
  set d [$inst findITerm D]
  if {[[$inst getMaster] isSequential] && $d ne "NULL"
      && [regexp $lane_pattern [source_port [$d getNet]]]} {
    lappend capture $inst
  }
}
set lane_count [llength [ports_matching $lane_pattern]]
if {[llength $capture] != 2 * $lane_count} {
  fail capture "[llength $capture] capture registers on $lane_count lanes, expected [expr {2 * $lane_count}]"
}
foreach inst $capture {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    fail capture "[$inst getName] is a scan register"
  }
}

# Chains, traced from each scan_out back to its scan_in
set on_chain [dict create]
set lengths {}
set chain_failures 0
for {set c 0} {$c < $chain_count} {incr c} {
  set bterm [$block findBTerm "scan_out\[$c\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail chains "no scan_out\[$c\]"
    incr chain_failures
    continue
  }
  set net [$bterm getNet]
  set length 0
  set latches 0
  set ends ""
  set seen [dict create]
  while {$ends eq ""} {
    set port [source_port $net]
    if {$port ne ""} {
      set ends $port
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ends "an undriven net [$net getName]"
      break
    }
    set inst [$driver getInst]
    if {[dict exists $seen [$inst getName]]} {
      set ends "a loop at [$inst getName]"
      break
    }
    dict set seen [$inst getName] 1
    set master [$inst getMaster]
    switch [kind_of [$master getName]] {
      buffer -
      inverter {
        set net [[$inst findITerm A] getNet]
      }
      latch {
        incr latches
        set net [[$inst findITerm D] getNet]
      }
      default {
        if {![$master isSequential] || [$master findMTerm SCD] eq "NULL"} {
          set ends "[$inst getName] ([$master getName])"
          break
        }
        incr length
        dict set on_chain [$inst getName] $c
        set net [[$inst findITerm SCD] getNet]
      }
    }
  }
  if {$ends ne "scan_in\[$c\]"} {
    fail chains "chain $c from scan_out\[$c\] ends at $ends after $length registers"
    incr chain_failures
  } else {
    lappend lengths $length
    puts [format "check_floorplan:      chain %d: %d registers, %d lock-up latches" $c $length $latches]
  }
}
if {[llength $lengths] == $chain_count} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest > (1 + $chain_spread) * $shortest} {
    fail chains "lengths $shortest to $longest differ by more than [expr {round(100 * $chain_spread)}]%"
    incr chain_failures
  }
}
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master findMTerm SCD] ne "NULL" && ![dict exists $on_chain [$inst getName]]} {
    incr chain_failures
    if {$chain_failures <= 20} {
      fail chains "scan register [$inst getName] is on no chain"
    }
  }
}
foreach inst $capture {
  if {[dict exists $on_chain [$inst getName]]} {
    fail capture "[$inst getName] is on chain [dict get $on_chain [$inst getName]]"
    incr chain_failures
  }
}
if {$chain_failures == 0} {
  pass chains [format "%d chains of %d to %d registers, %d capture registers off them" \
    $chain_count $shortest $longest [llength $capture]]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

proc spare_fail {rule text} {
  global spare_failures
  dict incr spare_failures $rule
  if {[dict get $spare_failures $rule] <= 20} {
    fail $rule $text
  }
}
set spare_failures [dict create spares 0 spare-place 0 spare-reach 0]

proc plain {name} {
  string map {\\ {}} $name
}

# Pins other than the cell's own on a net
proc other_pins {net iterm} {
  if {$net eq "NULL"} {
    return 0
  }
  expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}
}

# Spare pins that a metal-only change used, with the net that each must be on
set used_pins [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  if {[catch {open $::env(SPARE_USED)} stream]} {
    spare_fail spares "cannot read the list of used spare cells $::env(SPARE_USED)"
  } else {
    foreach line [split [read $stream] \n] {
      if {[string trim $line] eq "" || [string match "#*" $line]} continue
      set fields [split $line \t]
      if {[llength $fields] != 4} {
        spare_fail spares "unread line in $::env(SPARE_USED): $line"
        continue
      }
      lassign $fields cell master pin net
      dict set used_pins "[plain $cell]/$pin" [list $master [plain $net]]
    }
    close $stream
    if {[dict size $used_pins] == 0} {
      spare_fail spares "$::env(SPARE_USED) lists no pin"
    }
  }
}
set used_seen 0

# Expected groups and cells
set groups {}
for {set group 0} {$group < $spare_grid_groups} {incr group} {
  lappend groups [format "%sg%03d" $spare_prefix $group] $spare_grid_contents
}
for {set group 0} {$group < $spare_channel_groups} {incr group} {
  lappend groups "${spare_prefix}c$group" $spare_channel_contents
}
set expected [dict create]
foreach {group contents} $groups {
  foreach {role master_name} $contents {
    dict set expected "${group}_$role" $master_name
  }
}
foreach inst $cells {
  set name [$inst getName]
  if {[string match "${spare_prefix}*" $name] && ![dict exists $expected $name]} {
    spare_fail spares "[plain $name] ([[$inst getMaster] getName]) belongs to no spare group"
  }
}

# SRAM block, its middle channel and the lane capture zone
set sram_box {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set sram_box [box_um [$blockage getBBox]]
  }
}
if {$sram_box eq "" || [llength $macros] == 0} {
  spare_fail spare-place "no soft blockage over the SRAM block"
  set sram_box {0 0 0 0}
}
set lower_tops {}
set upper_bottoms {}
set middle [expr {([lindex $sram_box 1] + [lindex $sram_box 3]) / 2}]
foreach box $macro_boxes {
  if {([lindex $box 1] + [lindex $box 3]) / 2 < $middle} {
    lappend lower_tops [lindex $box 3]
  } else {
    lappend upper_bottoms [lindex $box 1]
  }
}
if {[llength $lower_tops] && [llength $upper_bottoms]} {
  set channel [list [lindex $sram_box 0] [tcl::mathfunc::max {*}$lower_tops] \
                    [lindex $sram_box 2] [tcl::mathfunc::min {*}$upper_bottoms]]
} else {
  spare_fail spare-place "no middle channel between two rows of SRAMs"
  set channel {0 0 0 0}
}
set lane_depth [config_value SPARE_LANE_ZONE]
if {![string is double -strict $lane_depth] || [llength $lane_xs] == 0} {
  spare_fail spare-place "no lane capture zone (SPARE_LANE_ZONE \"$lane_depth\", [llength $lane_xs] lane pins)"
  set lane_zone {0 0 0 0}
} else {
  set lane_zone [list [expr {$lanes_west - 20.0}] [expr {$core_top - $lane_depth}] \
                      [expr {$lanes_east + 20.0}] $core_top]
}
set halos {}
foreach keep_out $keep_outs {
  if {[lindex $keep_out 1] eq "hard"} {
    lappend halos [lindex $keep_out 2]
  }
}

# Cells, connections and places, group by group
set centres {}
set spare_cells 0
set tied_clocks 0
foreach {group contents} $groups {
  set low  [$block findNet "${group}_lo"]
  set high [$block findNet "${group}_hi"]
  set group_cells {}
  set xs {}
  set ys {}
  set present 0
  foreach {role master_name} $contents {
    if {[$block findInst "${group}_$role"] ne "NULL"} { incr present }
  }
  if {$present == 0} {
    spare_fail spares "group $group is missing, all [expr {[llength $contents] / 2}] cells"
    continue
  }
  foreach {role master_name} $contents {
    set inst [$block findInst "${group}_$role"]
    if {$inst eq "NULL"} {
      spare_fail spares "${group}_$role is missing"
      continue
    }
    lappend group_cells $inst
    set master [$inst getMaster]
    if {[$master getName] ne $master_name} {
      spare_fail spares "${group}_$role is a [$master getName], expected $master_name"
    }
    if {[$master findMTerm SCD] ne "NULL" || [$master findMTerm SCE] ne "NULL"
        || [dict exists $on_chain [$inst getName]]} {
      spare_fail spares "${group}_$role is a scan register or on a chain"
    }

    # Connections
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin   "${group}_$role/[$mterm getName]"
      set net   [$iterm getNet]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[dict exists $used_pins $pin]} {
        lassign [dict get $used_pins $pin] listed_master listed_net
        set actual [expr {$net eq "NULL" ? "-" : [plain [$net getName]]}]
        if {$listed_master ne [$master getName] || $listed_net ne $actual} {
          spare_fail spares "used $pin ([$master getName]) is on $actual, listed as $listed_master on $listed_net"
        }
        incr used_seen
        continue
      }
      if {$role eq "tie"} {
        set wanted [expr {[$mterm getName] eq "LO" ? $low : ($high ne "NULL" ? $high : "")}]
        if {$wanted eq ""} {
          if {[other_pins $net $iterm] > 0} {
            spare_fail spares "$pin drives [[$iterm getNet] getName], but the group has no high input"
          }
        } elseif {$net ne $wanted || $wanted eq "NULL"} {
          spare_fail spares "$pin does not drive ${group}_[string tolower [$mterm getName]]"
        }
      } elseif {[$iterm isInputSignal]} {
        set level [expr {[$mterm getName] in $spare_tied_high ? "hi" : "lo"}]
        set wanted [expr {$level eq "hi" ? $high : $low}]
        if {$net eq "NULL" || $wanted eq "NULL" || $net ne $wanted} {
          spare_fail spares "$pin is on [expr {$net eq "NULL" ? "no net" : [plain [$net getName]]}], expected ${group}_$level"
        } elseif {[$mterm getSigType] eq "CLOCK"} {
          incr tied_clocks
        }
      } elseif {[other_pins $net $iterm] > 0} {
        spare_fail spares "$pin drives [plain [$net getName]], expected open"
      }
    }

    # Place
    set box [box_um [$inst getBBox]]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
      spare_fail spare-place "${group}_$role is [$inst getPlacementStatus], expected FIXED"
    }
    foreach halo $halos {
      if {[overlap $box $halo]} {
        spare_fail spare-place "${group}_$role stands in an SRAM halo"
      }
    }
    if {[overlap $box $lane_zone]} {
      spare_fail spare-place [format "%s stands in the lane capture zone at (%.1f, %.1f)" "${group}_$role" \
        [lindex $box 0] [lindex $box 1]]
    }
    if {[dict exists $channel_spares "${group}_$role"]} {
      lassign $box x0 y0 x1 y1
      lassign $channel cx0 cy0 cx1 cy1
      if {$x0 < $cx0 || $x1 > $cx1 || $y0 < $cy0 || $y1 > $cy1} {
        spare_fail spare-place [format "%s at (%.1f, %.1f) is outside the middle SRAM channel" "${group}_$role" $x0 $y0]
      }
    } elseif {[overlap $box $sram_box]} {
      spare_fail spare-place "${group}_$role stands in the SRAM block"
    }
    lappend xs [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    lappend ys [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
    incr spare_cells
  }

  # Nothing outside the group on its tie nets
  foreach net [list $low $high] {
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ni $group_cells} {
        spare_fail spares "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
    if {[llength [$net getBTerms]]} {
      spare_fail spares "[$net getName] reaches a port"
    }
  }
  if {[llength $xs]} {
    lappend centres [list $group [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                 [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
}
if {$used_seen != [dict size $used_pins]} {
  spare_fail spares "[dict size $used_pins] used spare pins listed, [expr {$used_seen}] found in the groups"
}
if {[dict get $spare_failures spares] == 0} {
  pass spares [format "%d grid and %d channel groups, %d cells, inputs tied, %d clock pins on tie nets, outputs open, off the chains%s" \
    $spare_grid_groups $spare_channel_groups $spare_cells $tied_clocks \
    [expr {[dict size $used_pins] ? ", but for $used_seen used pins connected as listed" : ""}]]
}
if {[dict get $spare_failures spare-place] == 0} {
  pass spare-place "every spare cell fixed, out of the halos and the lane capture zone, channel groups in the middle channel"
}

# Reach
# Each logic cell is measured from its centre to the nearest group centre.
# The groups are binned on a grid wider than the bound, so a nearer group
# than one within the bound can only lie in the 3 x 3 bins around a cell.
set bin [expr {$spare_reach + 10.0}]
set bins [dict create]
foreach centre $centres {
  lassign $centre group x y
  dict lappend bins "[expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]" $centre
}

proc nearest {x y} {
  global bins bin centres
  set column [expr {int(floor($x / $bin))}]
  set row    [expr {int(floor($y / $bin))}]
  set best   Inf
  set group  ""
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$column + $dx}] [expr {$row + $dy}]"
      if {![dict exists $bins $key]} continue
      foreach centre [dict get $bins $key] {
        set distance [expr {abs($x - [lindex $centre 1]) + abs($y - [lindex $centre 2])}]
        if {$distance < $best} {
          set best $distance
          set group [lindex $centre 0]
        }
      }
    }
  }
  if {$best > $bin} {
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 1]) + abs($y - [lindex $centre 2])}]
      if {$distance < $best} {
        set best $distance
        set group [lindex $centre 0]
      }
    }
  }
  list $best $group
}

# Cells whose centre lies in the SRAM block (the read registers, ties,
# repair buffers and diodes of the channels) are reported apart. They are
# not held to the bound, since the grid leaves the channels out and only
# the read registers, which the channel groups serve, have one of their own.
set worst {0 "" ""}
set worst_block {0 "" ""}
set measured 0
set in_block 0
foreach inst $cells {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [$master isEndCap] || [$master isFiller]
      || [regexp {__(tap|fill|decap|diode)} [$master getName]]
      || [string match "${spare_prefix}*" [$inst getName]]} continue
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  lassign [nearest $x $y] distance group
  lassign $sram_box bx0 by0 bx1 by1
  if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
    incr in_block
    if {$distance > [lindex $worst_block 0]} {
      set worst_block [list $distance [plain [$inst getName]] $group]
    }
  } else {
    incr measured
    if {$distance > [lindex $worst 0]} {
      set worst [list $distance [plain [$inst getName]] $group]
    }
  }
}
set worst_read {0 "" ""}
foreach inst $read_registers {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lassign [nearest [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] distance group
  if {$distance > [lindex $worst_read 0]} {
    set worst_read [list $distance [plain [$inst getName]] $group]
  }
}

if {[llength $centres] == 0 || $measured == 0} {
  spare_fail spare-reach "no group or no logic cell to measure"
} else {
  lassign $worst distance name group
  set text [format "%d logic cells within %.1f um of a group (%s to %s), bound %.0f um" \
    $measured $distance $name $group $spare_reach]
  if {$distance > $spare_reach} {
    spare_fail spare-reach $text
  } else {
    pass spare-reach $text
  }
  lassign $worst_read distance name group
  set text [format "%d SRAM read registers within %.1f um of a group (%s to %s), bound %.0f um" \
    [llength $read_registers] $distance $name $group $read_register_reach]
  if {[llength $read_registers] == 0 || $distance > $read_register_reach} {
    spare_fail spare-reach $text
  } else {
    pass spare-reach $text
  }
  lassign $worst_block distance name group
  puts [format "check_floorplan:      spare-reach: %d logic cells in the SRAM block, reported alone, farthest %.1f um (%s to %s)" \
    $in_block $distance $name $group]
}

# Revision tie cells
set revision_pattern [config_value REVISION_CELLS]
set revision_cells {}
foreach inst $cells {
  if {$revision_pattern ne "" && [string match $revision_pattern [$inst getName]]} {
    lappend revision_cells $inst
  }
}
set loose [lmap inst $revision_cells {
  expr {[$inst getPlacementStatus] in {FIRM FIXED LOCKED} ? [continue] : [plain [$inst getName]]}
}]
if {[llength $revision_cells] != $revision_count || [llength $loose]} {
  fail revision-cells "[llength $revision_cells] cells match '$revision_pattern', expected $revision_count\
    [expr {[llength $loose] ? ", not fixed: [join $loose {, }]" : ""}]"
} else {
  pass revision-cells "$revision_count revision tie cells fixed"
}

finish
