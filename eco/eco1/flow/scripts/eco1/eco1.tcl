# ============================================================================
# eco1.tcl : ERROR_I, ERROR_Q and INFO revision on the routed release
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/netlist.tcl
source $script_dir/layout.tcl

set rc_rules(ss) $::env(ECO_RULES_SLOW)
set rc_rules(ff) $::env(ECO_RULES_FAST)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set slew_margin  $::env(ECO_SLEW_MARGIN)
set work_dir     $::env(ECO_DIR)
file mkdir $work_dir

set eco1_added {}
set eco1_cell_count 0
set eco1_net_count 0

# ----------------------------------------------------------------------------
# Step 1: routed release database, both corners
# ----------------------------------------------------------------------------
define_corners ss ff
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner ss $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $library
}
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [$db getTech]
set prefix sky130_fd_sc_hd__

# Via resistance per cut (ohm), which the kit's extraction rules lack
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [$tech findLayer $layer] setResistance $ohms
}

# Timing of the release, with the SDC read once the parasitics are in, as
# the release's repair does
extract_corners start
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set before [timing_summary start]

set start [take_snapshot]
set fillers_at_start [filler_count]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Step 2: new registers
# ----------------------------------------------------------------------------
# The registers of the patched netlist that the release lacks. Each is a scan
# register, placed beside the release register named in the table, and
# clocked from the clock tree leaf of the nearest register on its clock.
read_patched_netlist $::env(ECO_NETLIST)

set eco1_new_registers {}
foreach key [lsort [array names patched register,*]] {
  set name $patched($key)
  if {[$block findInst [database_name $name]] eq "NULL"} {
    lappend eco1_new_registers $name
  }
}
puts "eco1: [llength $eco1_new_registers] new registers: [lmap name $eco1_new_registers {register_base $name}]"

set anchors {
  {u_cfg\.error_q_read\[([0-9]+)\]}  {u_cfg.s_axil_rdata[\1]}
  {u_core\.u_normalizer\.result_held} {u_core.u_normalizer.result_valid}
}
set scan_twin {dfrtp sdfrtp dfxtp sdfxtp dfstp sdfstp}

set register_point [dict create]
foreach name $eco1_new_registers {
  set base [register_base $name]
  set anchor ""
  foreach {pattern beside} $anchors {
    if {[regsub "^$pattern\$" $base $beside anchor]} {
      break
    }
  }
  if {$anchor eq ""} {
    error "eco1: no place given for the new register $base"
  }
  set point [inst_center [find_register $anchor]]
  dict set register_point $name $point

  set master_name [patched_master $name]
  if {![regexp "^${prefix}(\[a-z0-9\]+)_(\[0-9\]+)\$" $master_name -> family drive]
      || ![dict exists $scan_twin $family]} {
    error "eco1: no scan twin for $master_name of $base"
  }
  set register [odb::dbInst_create $block [$db findMaster "${prefix}[dict get $scan_twin $family]_$drive"] \
    [database_name $name]]
  $register setLocation {*}$point
  $register setPlacementStatus PLACED
  lappend eco1_added $register

  set q_net [odb::dbNet_create $block [database_name $base]]
  [$register findITerm Q] connect $q_net
}

write_db $work_dir/eco1_1_registers.odb

# ----------------------------------------------------------------------------
# Step 3: fan-in cones of the new registers
# ----------------------------------------------------------------------------
foreach name $eco1_new_registers {
  set register [$block findInst [database_name $name]]
  set point [dict get $register_point $name]
  foreach {pin net} [patched_pins $name] {
    if {$pin eq "Q"} {
      continue
    }
    if {$pin eq "CLK"} {
      set clock [equivalent_net $net $point]
      if {$clock eq "NULL"} {
        error "eco1: no clock tree leaf for [register_base $name]"
      }
      [$register findITerm CLK] connect $clock
    } else {
      [$register findITerm $pin] connect [copy_cone $net $point]
    }
  }
}
set cone_cells [expr {[llength $eco1_added] - [llength $eco1_new_registers]}]
puts "eco1: $cone_cells gates copied into the fan-in cones"

write_db $work_dir/eco1_2_cones.odb

# ----------------------------------------------------------------------------
# Step 4: selection stage ahead of the read data register
# ----------------------------------------------------------------------------
# The released read multiplexer gives 0 at word indices 0x0E and 0x0F and the
# INFO word at 0x0D, so each new value is ORed into its D input:
#   D[k] = released[k] | (read ERROR_I & result_held & result_i[k])
#                      | (read ERROR_Q & error_q_read[k])
# with bits 31:20 taken from bit 19, and INFO bit 16 set at 0x0D.
proc add_gate {master point connections} {
  set block [ord::get_db_block]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco1_cell_[incr ::eco1_cell_count]"]
  $gate setLocation {*}$point
  $gate setPlacementStatus PLACED
  lappend ::eco1_added $gate
  set output [odb::dbNet_create $block "eco1_net_[incr ::eco1_net_count]"]
  foreach {pin net} $connections {
    [$gate findITerm $pin] connect $net
  }
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $output
}

set read_data {}
set x_sum 0
set y_sum 0
for {set bit 0} {$bit < 32} {incr bit} {
  set register [find_register "u_cfg.s_axil_rdata\[$bit\]"]
  lappend read_data $register
  lassign [inst_center $register] x y
  incr x_sum $x
  incr y_sum $y
}
set decode_point [list [expr {$x_sum / 32}] [expr {$y_sum / 32}]]

foreach bit {2 3 4 5 6 7} {
  set address($bit) [buffered_input [$block findBTerm "s_axil_araddr\[$bit\]"]]
}
set held [[[find_register u_core.u_normalizer.result_held] findITerm Q] getNet]

# Decode of read index s_axil_araddr[7:2]: 0x0C to 0x0F, then 0x0D, 0x0E and 0x0F
set index_0c [add_gate ${prefix}and4bb_1 $decode_point \
  [list A_N $address(7) B_N $address(6) C $address(5) D $address(4)]]
set read_info [add_gate ${prefix}and3b_1 $decode_point \
  [list A_N $address(3) B $address(2) C $index_0c]]
set read_error_i [add_gate ${prefix}and4b_1 $decode_point \
  [list A_N $address(2) B $address(3) C $index_0c D $held]]
set read_error_q [add_gate ${prefix}and3_1 $decode_point \
  [list A $address(3) B $address(2) C $index_0c]]

set unloaded_nets {}
for {set bit 0} {$bit < 32} {incr bit} {
  set register [lindex $read_data $bit]
  set point [inst_center $register]
  set source [expr {min($bit, 19)}]
  set result [[[find_register "u_core.u_normalizer.result_i\[$source\]"] findITerm Q] getNet]
  set stored [[[find_register "u_cfg.error_q_read\[$source\]"] findITerm Q] getNet]
  set data_pin [$register findITerm D]
  set released [$data_pin getNet]
  if {$bit == 16} {
    set released [add_gate ${prefix}or2_1 $point [list A $released B $read_info]]
  }
  set selected [add_gate ${prefix}a221o_1 $point \
    [list A1 $read_error_i A2 $result B1 $read_error_q B2 $stored C1 $released]]
  lappend unloaded_nets [$data_pin getNet]
  $data_pin disconnect
  $data_pin connect $selected
}
puts "eco1: selection stage ahead of 32 read data bits"

write_db $work_dir/eco1_3_select.odb

# ----------------------------------------------------------------------------
# Step 5: scan chains
# ----------------------------------------------------------------------------
# The new registers of each clock tree go at the end of the chain of that
# tree whose last register is nearest, in nearest-neighbour order. A chain
# whose last register is of another tree gets a lock-up latch first.
proc trace_scan_output {chain} {
  set block [ord::get_db_block]
  set load [$block findBTerm "scan_out\[$chain\]"]
  set net [$load getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco1: scan_out\[$chain\] has no driver"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return [list $load $inst]
    }
    if {![regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]]} {
      error "eco1: scan_out\[$chain\] is driven through [$inst getName]"
    }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
}

set chain_rows {}
set chain_tail [dict create]
set stream [open $::env(ECO_CHAINS_IN)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lappend chain_rows $line
  lassign [split $line \t] chain position kind name master tree edge
  dict set chain_tail $chain [list $position $name $tree $edge]
}
close $stream

set tree_of [dict create]
foreach line $chain_rows {
  lassign [split $line \t] chain position kind name master tree
  if {$kind eq "flop"} {
    dict set tree_of [plain_name $name] $tree
  }
}

# Tree and scan enable of each new register, those of the nearest chained
# register on its clock tree leaf
set groups [dict create]
foreach name $eco1_new_registers {
  set register [$block findInst [database_name $name]]
  lassign [inst_center $register] x y
  set tree ""
  set best_distance -1
  foreach iterm [[[$register findITerm CLK] getNet] getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $register || ![dict exists $tree_of [plain_name [$sink getName]]]} {
      continue
    }
    lassign [inst_center $sink] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set tree [dict get $tree_of [plain_name [$sink getName]]]
      set scan_enable($name) [[$sink findITerm SCE] getNet]
      set best_distance $distance
    }
  }
  if {$tree eq ""} {
    error "eco1: no chained register shares the clock of [register_base $name]"
  }
  dict lappend groups $tree $register
}

set scan_rows {}
set latch_count 0
dict for {tree registers} $groups {
  lassign [inst_center [lindex $registers 0]] group_x group_y
  set best ""
  set best_distance -1
  foreach own_tree {1 0} {
    dict for {chain tail} $chain_tail {
      lassign $tail position name tail_tree
      if {($tail_tree eq $tree) != $own_tree} {
        continue
      }
      lassign [inst_center [$block findInst $name]] x y
      set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $chain
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      break
    }
  }
  lassign [dict get $chain_tail $best] position tail_name tail_tree tail_edge
  lassign [trace_scan_output $best] scan_load tail
  if {[$tail getName] ne $tail_name} {
    error "eco1: scan_out\[$best\] is driven by [$tail getName], the chain file ends at $tail_name"
  }
  set previous_net [[$tail findITerm Q] getNet]

  # Lock-up latch, clocked by the tree that the chain leaves and transparent
  # while its clock is low, as the release's
  if {$tail_tree ne $tree} {
    if {$tail_edge ne "rise"} {
      error "eco1: chain $best ends on a $tail_edge register, which needs another lock-up latch"
    }
    set latch_name "scan_lockup_${best}_eco1_[incr latch_count]"
    set latch [odb::dbInst_create $block [$db findMaster ${prefix}dlxtn_1] $latch_name]
    [$latch findITerm D] connect $previous_net
    [$latch findITerm GATE_N] connect [[$tail findITerm CLK] getNet]
    set previous_net [odb::dbNet_create $block "${latch_name}_q"]
    [$latch findITerm Q] connect $previous_net
    $latch setLocation {*}[inst_center $tail]
    $latch setPlacementStatus PLACED
    lappend eco1_added $latch
    lappend scan_rows [join [list $best [incr position] latch $latch_name ${prefix}dlxtn_1 $tail_tree -] \t]
  }

  # Nearest-neighbour order from the chain's last register
  set here [inst_center $tail]
  set pending $registers
  while {[llength $pending]} {
    set nearest -1
    set nearest_distance -1
    set index 0
    foreach register $pending {
      lassign [inst_center $register] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$nearest_distance < 0 || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
      incr index
    }
    set register [lindex $pending $nearest]
    set pending [lreplace $pending $nearest $nearest]
    set here [inst_center $register]

    [$register findITerm SCE] connect $scan_enable([plain_name [$register getName]])
    [$register findITerm SCD] connect $previous_net
    set previous_net [[$register findITerm Q] getNet]
    lappend scan_rows [join [list $best [incr position] flop [$register getName] \
      [[$register getMaster] getName] $tree rise] \t]
  }

  lappend unloaded_nets [$scan_load getNet]
  $scan_load disconnect
  $scan_load connect $previous_net
  puts "eco1: [llength $registers] registers of $tree appended to chain $best"
}

write_db $work_dir/eco1_4_chains.odb

# ----------------------------------------------------------------------------
# Step 6: sweep
# ----------------------------------------------------------------------------
# Gates whose outputs no longer reach any pin are removed, back through their
# inputs. Only the nets whose loads the edits changed are looked at.
set removed_gates 0
set pending $unloaded_nets
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set driver [$net getFirstOutput]
  if {$loads > 0 || $driver eq "NULL"} {
    continue
  }
  set gate [$driver getInst]
  if {[is_register_master [$gate getMaster]]} {
    continue
  }
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $net
  incr removed_gates
}
puts "eco1: $removed_gates dead gates removed"
write_db $work_dir/eco1_5_sweep.odb

# ----------------------------------------------------------------------------
# Step 7: placement of the new cells
# ----------------------------------------------------------------------------
# Fillers are removed within 30 um and five rows of each new cell, and every
# start cell stays locked while the new cells are legalized.
set fillers_removed [legalize_cells $eco1_added 30 5]
check_placement -verbose
puts "eco1: [llength $eco1_added] new cells placed, $fillers_removed fillers removed for them"
write_db $work_dir/eco1_6_place.odb

# ----------------------------------------------------------------------------
# Step 8: incremental routing of the touched nets
# ----------------------------------------------------------------------------
set touched [touched_nets $start]
route_touched $touched $work_dir/eco1_route_drc.rpt
set rerouted [dict keys $touched]
puts "eco1: [llength $rerouted] nets routed"
write_db $work_dir/eco1_7_route.odb

# ----------------------------------------------------------------------------
# Step 9: extraction, timing and repair of the touched paths
# ----------------------------------------------------------------------------
# The release margins apply. The repairs change only what misses them, move
# no start cell, and leave the clock trees alone.
extract_corners routed
report_checks -path_delay max -group_path_count 3 -format end -digits 3
report_checks -path_delay min -group_path_count 3 -format end -digits 3

# The setup and hold margins are the release's. The slew and load margin is
# twice the release's, because the ECO's nets run up to 2 mm between the
# result registers and the register file, over routed logic whose metal
# fill, added after this step, raised the slew of such a net by a fifth at
# sign-off. With the release's margin one 1.16 mm net ended 9% over its
# limit, and with 1 mm nets split as well, 6% over.
set slew_margin [expr {2 * $slew_margin}]

# Only the ECO's nets are repaired. Every net that it has not touched is held
# as it is, so that the wider margin does not reach the release's nets.
set held_nets {}
set eco_nets [touched_nets $start]
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $eco_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco1: [llength $held_nets] nets held, [dict size $eco_nets] nets of the ECO repaired"

# A round of repair can leave long new nets over their slew limit, which the
# next round sees once they are routed and extracted, and the nets of the
# buffers that a round adds are repaired with the margin only in the next
# one. Rounds go on until one changes no cell, four at most, since a round
# that stopped at no miss without the margin left a new buffer's net 0.6%
# over its limit at sign-off.
for {set round 1} {$round <= 4} {incr round} {
  timing_summary "repair round $round"
  set repair_start [take_snapshot]
  set filler_places [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      dict set filler_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    }
  }
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_last_gasp -skip_cell_moves -skip_placing_again
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again

  set repairs [compare_cells $repair_start]
  if {[llength [concat [dict get $repairs added] [dict get $repairs resized] [dict get $repairs removed] [dict get $repairs moved]]] == 0} {
    global_route -end_incremental
    puts "eco1: repair round $round changed no cell"
    break
  }
  set repaired_cells [lmap name [concat [dict get $repairs added] [dict get $repairs resized]] {$block findInst $name}]
  puts "eco1: repair added [llength [dict get $repairs added]] and resized [llength [dict get $repairs resized]] cells"

  # The repair makes room for its buffers by shifting neighbours and fillers.
  # These go back to their places, and the new cells are legalized around them.
  foreach name [dict get $repairs moved] {
    lassign [dict get $repair_start cells $name] master location orient
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
  }
  set fillers_back 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] && [dict exists $filler_places [$inst getName]]} {
      lassign [dict get $filler_places [$inst getName]] location orient
      if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        $inst setOrient $orient
        $inst setLocation {*}$location
        incr fillers_back
      }
    }
  }
  puts "eco1: [llength [dict get $repairs moved]] cells and $fillers_back fillers that the repair shifted put back"
  incr fillers_removed [legalize_cells $repaired_cells 30 5]
  check_placement -verbose
  set touched [touched_nets $repair_start]
  route_touched $touched $work_dir/eco1_repair_drc.rpt
  lappend rerouted {*}[dict keys $touched]
  set rerouted [lsort -unique $rerouted]
  extract_corners routed
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
write_db $work_dir/eco1_8_repair.odb

# ----------------------------------------------------------------------------
# Step 10: fillers, supplies and final timing
# ----------------------------------------------------------------------------
set fillers_before_fill [filler_count]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set fillers_added [expr {[filler_count] - $fillers_before_fill}]

extract_corners final
set after [timing_summary final]
report_checks -path_delay max -group_path_count 3 -format end -digits 3
report_checks -path_delay min -group_path_count 3 -format end -digits 3
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco1_cell_*]] -format end -group_path_count 5 -digits 3

write_db $work_dir/eco1_9_final.odb
write_db $::env(ECO_OUTPUT)

# ----------------------------------------------------------------------------
# Step 11: chain order and summary
# ----------------------------------------------------------------------------
set stream [open $::env(ECO_CHAINS_OUT) w]
puts $stream "# chain\tposition\tkind\tinstance\tmaster\ttree\tedge"
foreach line [concat $chain_rows $scan_rows] {
  puts $stream $line
}
close $stream

set changes [compare_cells $start]
foreach kind {added removed resized moved} {
  puts "eco1: cells $kind: [llength [dict get $changes $kind]]: [dict get $changes $kind]"
}
puts "eco1: nets rerouted: [llength $rerouted]: $rerouted"

# Distance that each moved start cell went
set dbu [$block getDbUnitsPerMicron]
set farthest 0.0
foreach name [dict get $changes moved] {
  lassign [lindex [dict get $start cells $name] 1] x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set farthest [expr {max($farthest, $distance)}]
  puts [format "eco1: moved %s by %.2f um" $name $distance]
}
puts [format "eco1: farthest move of a start cell %.2f um" $farthest]
puts "eco1: fillers: $fillers_at_start at start, $fillers_removed removed, $fillers_added added"
puts [format "eco1: summary: %d added, %d removed, %d resized, %d moved, %d nets rerouted, setup %+.3f -> %+.3f ns (ss), %+.3f -> %+.3f ns (ff), hold %+.3f -> %+.3f ns (ss), %+.3f -> %+.3f ns (ff), slew misses %d -> %d" \
  [llength [dict get $changes added]] [llength [dict get $changes removed]] \
  [llength [dict get $changes resized]] [llength [dict get $changes moved]] [llength $rerouted] \
  [dict get $before setup_ss] [dict get $after setup_ss] [dict get $before setup_ff] [dict get $after setup_ff] \
  [dict get $before hold_ss] [dict get $after hold_ss] [dict get $before hold_ff] [dict get $after hold_ff] \
  [dict get $before slews] [dict get $after slews]]
