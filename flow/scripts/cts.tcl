# ============================================================================
# cts.tcl : clock muxes, capture spine, trunks and clock trees
# ============================================================================

source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] clock_cells.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# Cells of the spine and the trunks, all from the tree's own families
set spine_root_cell sky130_fd_sc_hd__clkbuf_16
set spine_tap_cell  sky130_fd_sc_hd__clkbuf_4
set fall_cell       sky130_fd_sc_hd__clkinv_2
set branch_cell     sky130_fd_sc_hd__clkbuf_16

# The muxes of clk_core and clk_cfg drive the roots of the lines. They are
# sized up from the synthesized cell, since the bank gates leave the trees
# less of the insertion limit.
set mux_cell        sky130_fd_sc_hd__mux2_8
foreach cell [list $spine_root_cell $spine_tap_cell $branch_cell] {
  if {$cell ni $::env(CTS_BUF_LIST)} {
    error "cts.tcl: $cell is not in CTS_BUF_LIST"
  }
}

# ============================================================================
# Clock muxes at their ports
# ============================================================================

# Each functional clock port drives exactly one scan clock mux, which stands
# one row inside the edge under its pin.
set mux_outputs [dict create]
foreach port {clk_core clk_cfg rx_fclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "cts.tcl: no port $port"
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "A0"} {
    error "cts.tcl: $port must drive the A0 pin of its clock mux alone"
  }
  set mux [[lindex $loads 0] getInst]
  lassign [pin_centre $bterm] x y
  set y [expr {$y > $core_middle ? $y - 6.0 : $y + 6.0}]
  if {$port ne "rx_fclk"} {
    $mux swapMaster [[ord::get_db] findMaster $mux_cell]
  }
  place_clock_cell $mux $x $y
  dict set mux_outputs $port [[$mux findITerm X] getNet]
  puts [format "Clock mux %-24s at (%7.1f, %6.1f) for %s" [$mux getName] {*}[pin_centre $mux] $port]
}

# ============================================================================
# rx_fclk capture spine
# ============================================================================

# Capture registers of each lane, by their names in rx_capture
set lanes {}
for {set bit 0} {$bit < 20} {incr bit} {
  lappend lanes "rx_d\[$bit\]"
}
lappend lanes rx_v
set captures [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_capture\.capture_(rise|fall)\\?\[([0-9]+)\\?\]} [$inst getName] -> edge index]} {
    dict set captures [lindex $lanes $index] $edge $inst
  }
}
if {[dict size $captures] != 21} {
  error "cts.tcl: capture registers found for [dict size $captures] lanes, not 21"
}

# Every capture register within 20 um of its lane pin
dict for {lane pair} $captures {
  lassign [pin_centre [$block findBTerm $lane]] pin_x pin_y
  dict for {edge inst} $pair {
    lassign [pin_centre $inst] x y
    set distance [expr {hypot($x - $pin_x, $y - $pin_y)}]
    if {$distance > 20.0} {
      error [format "cts.tcl: %s is %.1f um from its pin %s" [$inst getName] $distance $lane]
    }
  }
}

# Spine root beside the rx_fclk mux. It drives one tap for each lane, which
# clocks the rising-edge register and, through an inverter of its own, the
# falling-edge one. This replaces the single inverter that synthesis gave
# the 21 falling-edge registers.
set rx_clock [dict get $mux_outputs rx_fclk]
foreach iterm [$rx_clock getITerms] {
  if {[$iterm isOutputSignal]} {
    lassign [pin_centre [$iterm getInst]] x y
  }
}
set spine [odb::dbNet_create $block rx_spine]
$spine setSigType CLOCK
set spine_root [add_clock_cell $spine_root_cell rx_spine_root $rx_clock $spine $x [expr {$y - 3.0}]]

set old_inverters {}
dict for {lane pair} $captures {
  set name  [regsub -all {[^a-z0-9]+} [string trimright $lane "\]"] _]
  set rise  [dict get $pair rise]
  set fall  [dict get $pair fall]
  set rise_clock [odb::dbNet_create $block rx_spine_$name]
  set fall_clock [odb::dbNet_create $block rx_spine_${name}_fall]
  $rise_clock setSigType CLOCK
  $fall_clock setSigType CLOCK

  set old_fall_clock [[$fall findITerm CLK] getNet]
  foreach iterm [$old_fall_clock getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend old_inverters [$iterm getInst]
    }
  }
  [$rise findITerm CLK] disconnect
  [$fall findITerm CLK] disconnect
  [$rise findITerm CLK] connect $rise_clock
  [$fall findITerm CLK] connect $fall_clock

  lassign [pin_centre [$block findBTerm $lane]] x y
  add_clock_cell $spine_tap_cell rx_spine_tap_$name $spine $rise_clock $x [expr {$y - 20.0}]
  add_clock_cell $fall_cell rx_spine_inv_$name $rise_clock $fall_clock $x [expr {$y - 20.0}]
}

# The old inverter and its net, left without loads
foreach inverter [lsort -unique $old_inverters] {
  foreach iterm [$inverter getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {[llength [$output getITerms]] > 1} {
    error "cts.tcl: inverter [$inverter getName] still clocks other registers"
  }
  odb::dbInst_destroy $inverter
  odb::dbNet_destroy $output
}

# The tree builder and the repairs keep to the spine as built
set spine_cells {}
foreach inst [$block getInsts] {
  if {[string match rx_spine_* [$inst getName]]} {
    lappend spine_cells [$inst getName]
  }
}
set spine_nets {}
foreach net [$block getNets] {
  if {[string match rx_spine* [$net getName]]} {
    lappend spine_nets [$net getName]
  }
}
set_dont_touch [get_cells $spine_cells]
set_dont_touch [get_nets $spine_nets]
puts "rx_fclk spine: [llength $spine_cells] cells on [llength $spine_nets] nets"

# ============================================================================
# Trunks
# ============================================================================

# clk_core spans the die from a port on the south edge, round the SRAM block
# to the north-east. A tree grown from the mux first runs to the middle of
# all its registers, which lies in the SRAM block, and reaches the farthest
# ones about 4.8 ns after the pin at ss. So the registers are split into
# clusters of nearby sinks, and a buffered line of its own runs from the
# root to each cluster on the shortest path, north first and then across.
# The tree builder then grows each cluster's tree. The rx_fclk FIFO side is
# split the same way, so that its short trees stay close to the spine.
set line_spacing 1300.0

# SRAM block, the largest blockage. Its clock pins and read registers form a
# cluster of their own, tapped from the channel between the two rows.
set sram_box {}
set sram_area 0
foreach blockage [$block getBlockages] {
  set box  [$blockage getBBox]
  set area [expr {double([$box dx]) * [$box dy]}]
  if {$area > $sram_area} {
    set sram_area $area
    set sram_box [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}

# Mean of a list of {x y ...}
proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set size [expr {max(1, [llength $points])}]
  list [expr {$sum_x / $size}] [expr {$sum_y / $size}]
}

# Clusters of about size sinks {x y iterm} by k-means, from seeds that are
# each the sink farthest from the seeds before
proc sink_clusters {sinks size} {
  set count [expr {max(1, int(ceil([llength $sinks] / double($size))))}]
  set centres [list [lrange [lindex $sinks 0] 0 1]]
  set distances [lrepeat [llength $sinks] 1e12]
  while {[llength $centres] < $count} {
    lassign [lindex $centres end] centre_x centre_y
    set far_index 0
    set far_distance -1
    set index 0
    foreach sink $sinks distance $distances {
      set here [expr {min($distance, abs([lindex $sink 0] - $centre_x) + abs([lindex $sink 1] - $centre_y))}]
      lset distances $index $here
      if {$here > $far_distance} {
        set far_distance $here
        set far_index $index
      }
      incr index
    }
    lappend centres [lrange [lindex $sinks $far_index] 0 1]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach sink $sinks {
      lassign $sink x y
      set best 0
      set best_distance 1e12
      set index 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
        incr index
      }
      lset members $best [concat [lindex $members $best] [list $sink]]
    }
    set centres [lmap group $members {centroid $group}]
  }
  # K-means can leave a cluster well over the size, whose tree then grows a
  # level deeper and sets the insertion of the whole clock, so a cluster
  # over a fifth above the size is split again.
  set clusters {}
  foreach group $members {
    if {[llength $group] > 1.2 * $size && [llength $group] < [llength $sinks]} {
      lappend clusters {*}[sink_clusters $group $size]
    } elseif {[llength $group]} {
      lappend clusters $group
    }
  }
  return $clusters
}

# Lines from the driver of a root net to a tap in each cluster, a driver at
# the root and a repeater every spacing microns, the last of which is the
# tap that drives the cluster's net. A line runs north or south first and
# then across, or, with a channel height, first to that height, across in
# the channel and then to the cluster. Returns the tap nets.
proc build_trunk {name root_net clusters cell spacing {channel ""}} {
  global trunk_count
  set block [ord::get_db_block]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [pin_centre [$iterm getInst]] root_x root_y
    }
  }
  foreach bterm [$root_net getBTerms] {
    lassign [pin_centre $bterm] root_x root_y
  }
  if {![info exists trunk_count($name)]} {
    set trunk_count($name) 0
  }
  set taps {}
  foreach group $clusters {
    set cluster $trunk_count($name)
    incr trunk_count($name)
    lassign [centroid $group] tap_x tap_y
    set tap_net [odb::dbNet_create $block ${name}_cluster_$cluster]
    $tap_net setSigType CLOCK
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $tap_net
    }

    if {$channel eq ""} {
      set corners [list [list $root_x $root_y] [list $root_x $tap_y] [list $tap_x $tap_y]]
    } else {
      set corners [list [list $root_x $root_y] [list $root_x $channel] [list $tap_x $channel] [list $tap_x $tap_y]]
    }
    set length 0.0
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
      set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set segments [expr {max(1, int(ceil($length / $spacing)))}]
    set from_net $root_net
    for {set stage 0} {$stage <= $segments} {incr stage} {
      set along [expr {$stage * $length / $segments}]
      foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
        lassign $start x0 y0
        lassign $end x1 y1
        set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$along <= $leg} {
          set share [expr {$leg > 0 ? $along / $leg : 0.0}]
          set x [expr {$x0 + $share * ($x1 - $x0)}]
          set y [expr {$y0 + $share * ($y1 - $y0)}]
          break
        }
        set along [expr {$along - $leg}]
      }
      if {$stage == $segments} {
        add_clock_cell $cell ${name}_tap_$cluster $from_net $tap_net $x $y
        break
      }
      set to_net [odb::dbNet_create $block ${name}_wire_${cluster}_$stage]
      $to_net setSigType CLOCK
      add_clock_cell $cell ${name}_line_${cluster}_$stage $from_net $to_net $x $y
      set from_net $to_net
    }
    lappend taps [$tap_net getName]
    puts [format "%s cluster %2d: %5d sinks at (%7.1f, %6.1f), %4.0f um in %d segment(s)" \
      $name $cluster [llength $group] $tap_x $tap_y $length $segments]
  }
  return $taps
}

# ============================================================================
# Clock gates at their banks
# ============================================================================
# A bank's gate takes the place of a leaf buffer of the tree. Its registers
# are split into groups of about gate_group nearby sinks, and each group gets
# a gate of its own at its centre, with the bank's enable and scan enable.
# A gate drives its group directly and gets no tree of its own. Its clock
# pin is a sink of the tree, which the tree builder balances through the
# gate's own delay, so that the gate stands where a leaf buffer would.
set gate_cell  sky130_fd_sc_hd__sdlclkp_4
set gate_group 5
set gate_master [[ord::get_db] findMaster $gate_cell]
set bank_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}} continue
  lappend bank_gates $inst
}
set gate_count 0
foreach gate $bank_gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list {*}[pin_centre $iterm] $iterm]
    }
  }
  set clock_net  [[$gate findITerm CLK] getNet]
  set enable_net [[$gate findITerm GATE] getNet]
  set scan_net   [[$gate findITerm SCE] getNet]
  $gate swapMaster $gate_master
  set groups [sink_clusters $sinks $gate_group]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set clone $gate
      set clone_net $gated
    } else {
      set clone [odb::dbInst_create $block $gate_master [$gate getName]_bank_$index]
      set clone_net [odb::dbNet_create $block [$gated getName]_bank_$index]
      [$clone findITerm CLK] connect $clock_net
      [$clone findITerm GATE] connect $enable_net
      [$clone findITerm SCE] connect $scan_net
      [$clone findITerm GCLK] connect $clone_net
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $clone_net
      }
    }
    $clone_net setSigType CLOCK
    place_clock_cell $clone {*}[centroid $group]
    incr index
    incr gate_count
  }
  puts [format "Gate %-40s %4d registers in %2d group(s)" [$gate getName] [llength $sinks] [llength $groups]]
}
puts "Bank gates: [llength $bank_gates] in RTL, $gate_count placed"

# Enables and scan enables of the added gates
repair_design

# clk_core, from root buffers beside its mux that each drive a few lines
set core_clock [dict get $mux_outputs clk_core]
set sram_sinks {}
set sinks {}
lassign $sram_box left bottom right top
foreach iterm [$core_clock getITerms] {
  if {[$iterm isOutputSignal]} {
    lassign [pin_centre [$iterm getInst]] mux_x mux_y
    continue
  }
  lassign [pin_centre $iterm] sink_x sink_y
  if {$sink_x > $left && $sink_x < $right && $sink_y > $bottom && $sink_y < $top} {
    lappend sram_sinks [list $sink_x $sink_y $iterm]
  } else {
    lappend sinks [list $sink_x $sink_y $iterm]
  }
}
foreach iterm [$core_clock getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}

# Channel between the two rows of SRAMs
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set middle [expr {([lindex $sram_box 1] + [lindex $sram_box 3]) / 2.0}]
set lower_top 0.0
set upper_bottom 1e9
foreach box $macro_boxes {
  lassign $box box_bottom box_top
  if {$box_top < $middle + 1.0} {
    set lower_top [expr {max($lower_top, $box_top)}]
  }
  if {$box_bottom > $middle - 1.0} {
    set upper_bottom [expr {min($upper_bottom, $box_bottom)}]
  }
}
set channel [expr {($lower_top + $upper_bottom) / 2.0}]

# Clusters in the order of their direction from the mux, so that each root
# drives lines that leave the same way. A cluster takes 120 direct sinks,
# since the bank gates among them stand for about five registers each, and
# trees over clusters of 200 grew a level deeper.
set clusters {}
foreach group [sink_clusters $sinks 120] {
  lassign [centroid $group] cluster_x cluster_y
  lappend clusters [list [expr {atan2($cluster_y - $mux_y, $cluster_x - $mux_x)}] $group]
}
set clusters [lmap entry [lsort -real -index 0 $clusters] {lindex $entry 1}]
set lines_per_root 7
set taps {}
for {set first 0} {$first < [llength $clusters]} {incr first $lines_per_root} {
  set root [odb::dbNet_create $block clk_core_trunk_[expr {$first / $lines_per_root}]]
  $root setSigType CLOCK
  add_clock_cell $branch_cell clk_core_root_[expr {$first / $lines_per_root}] $core_clock $root $mux_x [expr {$mux_y + 3.0}]
  lappend taps {*}[build_trunk clk_core $root [lrange $clusters $first [expr {$first + $lines_per_root - 1}]] \
    $spine_root_cell $line_spacing]
}
if {[llength $sram_sinks]} {
  set root [odb::dbNet_create $block clk_core_trunk_sram]
  $root setSigType CLOCK
  add_clock_cell $branch_cell clk_core_root_sram $core_clock $root $mux_x [expr {$mux_y + 3.0}]
  lappend taps {*}[build_trunk clk_core $root [sink_clusters $sram_sinks 12] $spine_root_cell $line_spacing $channel]
}

# rx_fclk FIFO side, from the mux beside the spine root
set sinks {}
foreach iterm [$rx_clock getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $spine_root} {
    lappend sinks [list {*}[pin_centre $iterm] $iterm]
  }
}
lappend taps {*}[build_trunk rx_fifo $rx_clock [sink_clusters $sinks 120] $spine_root_cell $line_spacing]

# scan_clk, one line from its port to each clock mux
set sinks {}
foreach iterm [[$block findNet scan_clk] getITerms] {
  lappend sinks [list [list {*}[pin_centre $iterm] $iterm]]
}
build_trunk scan_clk [$block findNet scan_clk] $sinks $spine_root_cell $line_spacing

# The lines stay as built
set trunk_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(clk_core|rx_fifo|scan_clk)_(root|line|tap)} [$inst getName]]} {
    lappend trunk_cells [$inst getName]
  }
}
set trunk_nets {}
foreach net [$block getNets] {
  if {[regexp {^(clk_core|rx_fifo|scan_clk)_(trunk|wire)_} [$net getName]]} {
    lappend trunk_nets [$net getName]
  }
}
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_nets]

# ============================================================================
# Trees
# ============================================================================

# The trees behind the taps are built first, and the second pass grows the
# clk_cfg tree from its mux. The bank gates drive their groups without a
# tree. The lines are balanced against each other after the tree step.
set branch_nets $taps
set root_nets [list [[dict get $mux_outputs clk_cfg] getName]]

# The tree's own skew is bounded well inside the 0.5 ns of rx_fclk, so that
# the branches can be aligned inside it afterwards. The bound is an option of
# the layout tool and comes from the tool layer as CTS_TOOL_OPTIONS.
set tree_options [list -buf_list $::env(CTS_BUF_LIST) -root_buf $spine_root_cell]
if {[info exists ::env(CTS_TOOL_OPTIONS)]} {
  lappend tree_options {*}$::env(CTS_TOOL_OPTIONS)
}
clock_tree_synthesis -clk_nets $branch_nets {*}$tree_options

# The builder starts each tap's tree with a root buffer of its own beside the
# tap, so the tap is taken out and the line drives that root directly. The
# tap only showed the builder where the cluster lies, and the stage saves
# about 0.3 ns on every line.
set bypassed 0
foreach name $taps {
  set tap_net [$block findNet $name]
  set tap NULL
  set loads {}
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    } else {
      set tap [$iterm getInst]
    }
  }
  if {$tap eq "NULL" || [llength $loads] != 1} continue
  set line_net [[$tap findITerm A] getNet]
  set load [lindex $loads 0]
  $line_net setDoNotTouch false
  $tap setDoNotTouch false
  $load disconnect
  odb::dbInst_destroy $tap
  odb::dbNet_destroy $tap_net
  $load connect $line_net
  $line_net setDoNotTouch true
  incr bypassed
}
puts "Taps bypassed: $bypassed of [llength $taps]"

# The second pass balances clk_cfg by cells in front of the gate's tree, and
# leaves the trees of the first pass in their own cell family
set first_trees {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    lappend first_trees [$inst getName]
  }
}
set_dont_touch [get_cells $first_trees]

# The stage script runs the second pass with CTS_ARGS right after this hook
set ::env(CTS_ARGS) [concat [list -clk_nets $root_nets] $tree_options]
puts "Tree options: $::env(CTS_ARGS)"
