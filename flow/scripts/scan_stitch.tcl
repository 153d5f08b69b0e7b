# ============================================================================
# scan_stitch.tcl : stitch the scan chains by placed location
# ============================================================================

# The flow sources hooks inside a procedure, so the register table that the
# procedures below read is declared global.
global register

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set cell_prefix sky130_fd_sc_hd__

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

proc stitch_cell_kind {master_name} {
  switch -regexp -- $master_name {
    {__(buf|clkbuf|bufbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} { return buffer }
    {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} { return inverter }
    {__s?dlclkp_[0-9]+$} { return clock_gate }
    {__mux2_[0-9]+$} { return mux }
    {__conb_[0-9]+$} { return tie }
  }
  return other
}

proc stitch_input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# Follows a net back through buffers; returns the driving ITerm, BTerm or NULL
proc stitch_source {net} {
  while {$net ne "NULL"} {
    set port [stitch_input_port $net]
    if {$port ne "NULL"} {
      return $port
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[stitch_cell_kind [[$inst getMaster] getName]] ne "buffer"} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Clock tree of a clock pin: the scan clock multiplexer at its root, named by
# the functional clock port behind the multiplexer, and the number of
# inversions on the way. Clock gates, buffers and inverters are looked through.
proc stitch_clock_root {net} {
  global stitch_root_cache
  set start [$net getName]
  if {[info exists stitch_root_cache($start)]} {
    return $stitch_root_cache($start)
  }
  set inversions 0
  set result ""
  while {$result eq ""} {
    set port [stitch_input_port $net]
    if {$port ne "NULL"} {
      set result [list [$port getName] $inversions]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set result [list "undriven [$net getName]" $inversions]
      break
    }
    set inst [$driver getInst]
    switch [stitch_cell_kind [[$inst getMaster] getName]] {
      buffer {
        set net [[$inst findITerm A] getNet]
      }
      inverter {
        set net [[$inst findITerm A] getNet]
        set inversions [expr {$inversions ^ 1}]
      }
      clock_gate {
        set net [[$inst findITerm CLK] getNet]
      }
      mux {
        set functional [stitch_source [[$inst findITerm A0] getNet]]
        if {$functional ne "NULL" && [$functional getTypeName] eq "dbBTerm"} {
          set result [list [$functional getName] $inversions]
        } else {
          set result [list [$inst getName] $inversions]
        }
      }
      default {
        set result [list [$inst getName] $inversions]
      }
    }
  }
  set stitch_root_cache($start) $result
  return $result
}

proc stitch_is_flop {master} {
  expr {[$master isSequential] && [$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}

proc stitch_clock_pin {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK_N]
  }
  return $iterm
}

# Sinks of a net through buffers, scan pins left out
proc stitch_functional_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || $pin eq "SCE"} {
        continue
      }
      set inst [$iterm getInst]
      if {[stitch_cell_kind [[$inst getMaster] getName]] eq "buffer"} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        lappend sinks $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks $bterm
      }
    }
  }
  return $sinks
}

# ----------------------------------------------------------------------------
# Scan registers
# ----------------------------------------------------------------------------

set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![stitch_is_flop $master]} {
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    utl::error FLW 911 "scan_stitch: [$inst getName] is not placed; source this after a global placement"
  }
  set clock_pin [stitch_clock_pin $inst]
  lassign [stitch_clock_root [$clock_pin getNet]] tree inversions
  set falling [expr {([[$clock_pin getMTerm] getName] eq "CLK_N") ^ $inversions}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set name [$inst getName]
  set register($name,inst) $inst
  set register($name,tree) $tree
  set register($name,falling) $falling
  set register($name,x) $x
  set register($name,y) $y
  lappend registers $name
}
set register_count [llength $registers]
if {$register_count < $chain_count} {
  utl::error FLW 912 "scan_stitch: $register_count scan registers for $chain_count chains"
}

# Synchroniser first stages: D from another tree or a port, Q into exactly
# one register of the own tree and nothing else.
set first_stages 0
foreach name $registers {
  set inst $register($name,inst)
  set register($name,first_stage) 0
  set source [stitch_source [[$inst findITerm D] getNet]]
  if {$source eq "NULL"} {
    continue
  }
  if {[$source getTypeName] eq "dbBTerm"} {
    set foreign 1
  } else {
    set driver [$source getInst]
    set driver_name [$driver getName]
    set foreign [expr {[[$driver getMaster] isSequential]
                       && (![info exists register($driver_name,tree)]
                           || $register($driver_name,tree) ne $register($name,tree))}]
  }
  if {!$foreign} {
    continue
  }
  set q_net [[$inst findITerm Q] getNet]
  set sinks [stitch_functional_sinks $q_net]
  if {[llength $sinks] == 1 && [[lindex $sinks 0] getTypeName] eq "dbITerm"} {
    set sink [lindex $sinks 0]
    set sink_name [[$sink getInst] getName]
    if {[[$sink getMTerm] getName] eq "D" && [info exists register($sink_name,tree)]
        && $register($sink_name,tree) eq $register($name,tree)} {
      set register($name,first_stage) 1
      incr first_stages
    }
  }
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Each tree is walked as a serpentine in horizontal stripes whose height
# minimises the walk for its density, starting from the corner nearest the
# end of the previous tree. The whole walk is then cut into equal chains, so
# a chain changes tree at most where the walk does.
set trees {}
foreach name $registers {
  lappend members($register($name,tree)) $name
}
foreach tree [array names members] {
  lappend trees [list $tree [llength $members($tree)]]
}
set trees [lsort -integer -decreasing -index 1 $trees]

proc stitch_serpentine {names flip_x flip_y} {
  global register
  set points {}
  foreach name $names {
    set x [expr {$flip_x ? -$register($name,x) : $register($name,x)}]
    set y [expr {$flip_y ? -$register($name,y) : $register($name,y)}]
    lappend points [list $name $x $y]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set area [expr {double([lindex $xs end] - [lindex $xs 0] + 1) * ([lindex $ys end] - [lindex $ys 0] + 1)}]
  set stripe [expr {max(1.0, sqrt(3.0 * $area / [llength $points]))}]
  set y0 [lindex $ys 0]
  set keyed {}
  foreach point $points {
    lassign $point name x y
    set band [expr {int(($y - $y0) / $stripe)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $name $band $key]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap item $keyed {lindex $item 0}]
}

set walk {}
set previous_x 0
set previous_y 0
foreach entry $trees {
  set tree [lindex $entry 0]
  set best {}
  set best_distance -1
  foreach flip {{0 0} {1 0} {0 1} {1 1}} {
    set order [stitch_serpentine $members($tree) {*}$flip]
    set head [lindex $order 0]
    set distance [expr {abs($register($head,x) - $previous_x) + abs($register($head,y) - $previous_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $order
      set best_distance $distance
    }
  }
  lappend walk {*}$best
  set tail [lindex $best end]
  set previous_x $register($tail,x)
  set previous_y $register($tail,y)
}

# Equal cut, falling-edge registers first in each chain so that no chain
# passes from a rising-edge register to a falling-edge one.
set base [expr {$register_count / $chain_count}]
set extra [expr {$register_count % $chain_count}]
set start 0
for {set c 0} {$c < $chain_count} {incr c} {
  set length [expr {$base + ($c < $extra ? 1 : 0)}]
  set piece [lrange $walk $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]
  set falling {}
  set rising {}
  foreach name $piece {
    if {$register($name,falling)} {
      lappend falling $name
    } else {
      lappend rising $name
    }
  }
  set chain($c) [concat $falling $rising]
}

# A synchroniser's first stage must be followed by a register of its own tree.
# One at the end of a chain or before a lock-up latch is moved in front of
# the nearest earlier register of its tree and edge.
set first_stages_moved 0
for {set c 0} {$c < $chain_count} {incr c} {
  set moves 0
  set index [expr {[llength $chain($c)] - 1}]
  while {$index >= 0} {
    set name [lindex $chain($c) $index]
    set next [lindex $chain($c) [expr {$index + 1}]]
    if {!$register($name,first_stage)
        || ($next ne "" && $register($next,tree) eq $register($name,tree))} {
      incr index -1
      continue
    }
    set target -1
    for {set k [expr {$index - 1}]} {$k >= 0} {incr k -1} {
      set other [lindex $chain($c) $k]
      if {$register($other,tree) eq $register($name,tree)
          && $register($other,falling) == $register($name,falling)
          && !$register($other,first_stage)} {
        set target $k
        break
      }
    }
    if {$target < 0 || [incr moves] > [llength $chain($c)]} {
      utl::error FLW 913 "scan_stitch: no place in chain $c for synchroniser stage $name"
    }
    set chain($c) [linsert [lreplace $chain($c) $index $index] $target $name]
    incr first_stages_moved
  }
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Chain input: the scan_in net, or the output of its input buffer
proc stitch_chain_input {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 914 "scan_stitch: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  while {1} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1} {
      break
    }
    set inst [[lindex $sinks 0] getInst]
    if {[stitch_cell_kind [[$inst getMaster] getName]] ne "buffer"} {
      break
    }
    set net [[$inst findITerm X] getNet]
  }
  return $net
}

# Chain output: the RTL ties scan_out low. The tie is taken off the port's
# path (through its output buffer, if any) and the last register drives it.
proc stitch_chain_output {port_name q_net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 915 "scan_stitch: no port $port_name"
  }
  set load $bterm
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set kind [stitch_cell_kind [[$inst getMaster] getName]]
    if {$kind eq "buffer"} {
      set load [$inst findITerm A]
      set net [$load getNet]
      continue
    }
    if {$kind ne "tie"} {
      utl::error FLW 916 "scan_stitch: $port_name is driven by [$inst getName], not a tie"
    }
    $load disconnect
    if {[$net getITermCount] + [$net getBTermCount] <= 1} {
      $driver disconnect
      odb::dbNet_destroy $net
    }
    set tie_used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set tie_used 1
      }
    }
    if {!$tie_used} {
      odb::dbInst_destroy $inst
    }
    break
  }
  if {[$load getNet] ne "NULL"} {
    $load disconnect
  }
  $load connect $q_net
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set latch_count 0
set chain_file [file join $::env(RESULTS_DIR) scan_chains.tsv]
set stream [open $chain_file w]
puts $stream "# chain\tposition\tkind\tinstance\tmaster\ttree\tedge"

for {set c 0} {$c < $chain_count} {incr c} {
  set previous_net [stitch_chain_input "scan_in\[$c\]"]
  set previous ""
  set position 0
  foreach name $chain($c) {
    set inst $register($name,inst)
    if {$previous ne "" && $register($previous,tree) ne $register($name,tree)} {
      # Lock-up latch, clocked by the launching tree, opaque around the
      # capturing edge of the next register
      set launch_clock [[stitch_clock_pin $register($previous,inst)] getNet]
      set inversions [lindex [stitch_clock_root $launch_clock] 1]
      set low_transparent [expr {!$register($name,falling) ^ $inversions}]
      set latch_master [expr {$low_transparent ? "${cell_prefix}dlxtn_1" : "${cell_prefix}dlxtp_1"}]
      set latch_name "scan_lockup_${c}_[incr latch_count]"
      set latch [odb::dbInst_create $block [$db findMaster $latch_master] $latch_name]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm [expr {$low_transparent ? "GATE_N" : "GATE"}]] connect $launch_clock
      set latch_net [odb::dbNet_create $block "${latch_name}_q"]
      [$latch findITerm Q] connect $latch_net
      set launch_box [$register($previous,inst) getBBox]
      $latch setLocation [$launch_box xMax] [$launch_box yMin]
      $latch setPlacementStatus PLACED
      puts $stream [join [list $c $position latch $latch_name $latch_master $register($previous,tree) -] "\t"]
      incr position
      set previous_net $latch_net
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous_net
    set edge [expr {$register($name,falling) ? "fall" : "rise"}]
    puts $stream [join [list $c $position flop $name [[$inst getMaster] getName] $register($name,tree) $edge] "\t"]
    incr position
    set previous_net [[$inst findITerm Q] getNet]
    set previous $name
  }
  stitch_chain_output "scan_out\[$c\]" $previous_net
}
close $stream
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "scan_stitch: %d registers, %d synchroniser first stages (%d moved), %d lock-up latches" \
  $register_count $first_stages $first_stages_moved $latch_count]
foreach entry $trees {
  puts [format "scan_stitch:   tree %-12s %6d registers" {*}$entry]
}
for {set c 0} {$c < $chain_count} {incr c} {
  set wire 0
  set previous ""
  foreach name $chain($c) {
    if {$previous ne ""} {
      set wire [expr {$wire + abs($register($name,x) - $register($previous,x)) + abs($register($name,y) - $register($previous,y))}]
    }
    set previous $name
  }
  puts [format "scan_stitch:   chain %d  %6d registers  %8.0f um between registers" \
    $c [llength $chain($c)] [expr {$wire / double([$block getDbUnitsPerMicron])}]]
}
puts "scan_stitch: chain order written to $chain_file"
