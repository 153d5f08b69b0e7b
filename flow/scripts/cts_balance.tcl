# ============================================================================
# cts_balance.tcl : branch balance and lane delays after the tree
# ============================================================================

source [file join [file dirname [info script]] clock_cells.tcl]

set block [ord::get_db_block]

# Branches are balanced at the slow corner, which CORNERS names first
set scene [lindex $::env(CORNERS) 0]
set pad_cell  sky130_fd_sc_hd__clkbuf_2
set lane_cell sky130_fd_sc_hd__clkbuf_1
foreach cell [list $pad_cell $lane_cell] {
  if {$cell ni $::env(CTS_BUF_LIST)} {
    error "cts_balance.tcl: $cell is not in CTS_BUF_LIST"
  }
}
set_propagated_clock [get_clocks {clk_core clk_cfg rx_fclk}]
estimate_parasitics -placement

# Midpoint of a branch: halfway between its earliest and latest sinks, each
# read halfway between early and late
proc branch_midpoint {sinks clock scene} {
  set times {}
  foreach pin $sinks {
    lassign [clock_pin_latency $pin $clock $scene] early late
    lappend times [expr {($early + $late) / 2.0}]
  }
  set times [lsort -real $times]
  expr {([lindex $times 0] + [lindex $times end]) / 2.0}
}

# Delays each branch that is early by more than half a pad cell, one cell a
# round, until every branch stands within half a cell of the latest one at
# the start, or of the cap where that is lower. Each branch is {name clock
# {input iterms}}. What a cell adds is read again on each branch after it is
# padded, since it depends on the slew that the cell receives there.
proc balance {branches cell scene {cap ""}} {
  set sinks {}
  set midpoints {}
  set steps {}
  foreach branch $branches {
    lassign $branch name clock inputs
    dict set sinks $name [clock_sinks $inputs]
    dict set midpoints $name [branch_midpoint [dict get $sinks $name] $clock $scene]
    dict set steps $name 0.2
  }
  set target [tcl::mathfunc::max {*}[dict values $midpoints]]
  if {$cap ne ""} {
    set target [expr {min($target, $cap)}]
  }
  for {set round 0} {$round < 12} {incr round} {
    set padded {}
    set index 0
    foreach branch $branches {
      lassign $branch name clock inputs
      if {$target - [dict get $midpoints $name] > [dict get $steps $name] / 2.0} {
        set pad [pad_pins $inputs $cell ${name}_pad_$round]
        lset branches $index 2 [list [$pad findITerm A]]
        lappend padded $name
      }
      incr index
    }
    foreach branch $branches {
      lassign $branch name clock inputs
      set before [dict get $midpoints $name]
      dict set midpoints $name [branch_midpoint [dict get $sinks $name] $clock $scene]
      if {$name in $padded} {
        dict set steps $name [expr {max(0.02, [dict get $midpoints $name] - $before)}]
      }
    }
    puts [format "  round %d: target %.3f ns, %d of %d branches padded" $round $target [llength $padded] [llength $branches]]
    if {![llength $padded]} break
  }
  set times [lsort -real [dict values $midpoints]]
  puts [format "  branch midpoints %.3f to %.3f ns" [lindex $times 0] [lindex $times end]]
}

# Loads of a net, as iterms
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Output net of the clock mux on a port
proc mux_output {port} {
  set block [ord::get_db_block]
  set mux [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  [$mux findITerm X] getNet
}

# ============================================================================
# Clock branches
# ============================================================================

# Loads at the far end of a trunk line, where its cluster's tree starts
proc line_end {inst} {
  while 1 {
    set net [[$inst findITerm X] getNet]
    set loads [net_loads $net]
    if {[llength $loads] != 1 || ![string match *_line_* [[[lindex $loads 0] getInst] getName]]} {
      return $loads
    }
    set inst [[lindex $loads 0] getInst]
  }
}

# clk_core lines against each other, each delayed at its far end, where
# the cells do not load the roots that the lines share
set branches {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_core_line_([0-9]+)_0$} [$inst getName] -> line]} {
    lappend branches [list clk_core_end_$line clk_core [line_end $inst]]
  }
}
puts "Balance of the clk_core lines"
balance $branches $pad_cell $scene

# clk_cfg against clk_core, at the mux outputs
set branches [list \
  [list clk_core_mux clk_core [net_loads [mux_output clk_core]]] \
  [list clk_cfg_mux clk_cfg [net_loads [mux_output clk_cfg]]]]
puts "Balance of clk_core and clk_cfg"
balance $branches $pad_cell $scene

# rx_fclk spine against the FIFO lines. The capture registers are held at
# most 1.8 ns after the pin, inside the 2.0 ns that the lane window allows.
set branches [list [list rx_spine rx_fclk [list [[$block findInst rx_spine_root] findITerm A]]]]
foreach inst [$block getInsts] {
  if {[regexp {^rx_fifo_line_([0-9]+)_0$} [$inst getName] -> line]} {
    lappend branches [list rx_fifo_end_$line rx_fclk [line_end $inst]]
  }
}
puts "Balance of the rx_fclk spine and FIFO side"
balance $branches $pad_cell $scene 1.8

# ============================================================================
# Lane delays
# ============================================================================

# Each lane's data reaches its capture registers through delay cells of the
# clock tree's own family, so that data and clock scale alike between
# corners. The lane window allows a data-to-clock skew of -0.4 to +0.15 ns.
# The skew is aimed at -0.2 ns, below the middle, because the routed and
# extracted wires moved it up by as much as 0.1 ns against the estimate
# from the placement. Cells shared by both registers come first, up to the
# register clocked earlier, then cells before the later-clocked register
# alone.
set target -0.2
set lanes {}
for {set bit 0} {$bit < 20} {incr bit} {
  lappend lanes "rx_d\[$bit\]"
}
lappend lanes rx_v

# The two capture registers of each lane, on one data net behind the port
# buffer
set captures {}
foreach inst [$block getInsts] {
  if {[regexp {^u_capture\.capture_(rise|fall)\\?\[([0-9]+)\\?\]} [$inst getName] -> edge index]} {
    dict set captures [lindex $lanes $index] $edge $inst
  }
}

proc capture_skew {inst port scene} {
  set name [timing_name [$inst getName]]
  lassign [port_delay [get_pins $name/D] $port rx_fclk_pin $scene] data_early data_late
  lassign [clock_pin_latency [get_pins $name/CLK] rx_fclk $scene] clock_early clock_late
  expr {($data_early + $data_late - $clock_early - $clock_late) / 2.0}
}

set step 0.15
for {set round 0} {$round < 16} {incr round} {
  set padded 0
  dict for {lane pair} $captures {
    set name [regsub -all {[^a-z0-9]+} [string trimright $lane "\]"] _]
    set skews {}
    dict for {edge inst} $pair {
      dict set skews $edge [capture_skew $inst $lane $scene]
    }
    set rise [dict get $pair rise]
    set fall [dict get $pair fall]
    set shared [expr {[[[$rise findITerm D] getNet] getName] eq [[[$fall findITerm D] getNet] getName]}]
    set highest [tcl::mathfunc::max {*}[dict values $skews]]
    if {$shared && $target - $highest > $step / 2.0} {
      pad_pins [list [$rise findITerm D] [$fall findITerm D]] $lane_cell rx_lane_${name}_$round
      incr padded
      continue
    }
    dict for {edge inst} $pair {
      if {$target - [dict get $skews $edge] > $step / 2.0} {
        pad_pins [list [$inst findITerm D]] $lane_cell rx_lane_${name}_${edge}_$round
        incr padded
      }
    }
  }
  puts "Lane delays, round $round: $padded cell(s) added"
  if {!$padded} break
}

# Lane skews at each corner, with the port buffer and the delay cells kept
# as they are
puts [format "%-10s %-5s%s" Lane Edge [join [lmap corner $::env(CORNERS) {format " %9s" $corner}] ""]]
dict for {lane pair} $captures {
  dict for {edge inst} $pair {
    set row [format "%-10s %-5s" $lane $edge]
    foreach corner $::env(CORNERS) {
      append row [format " %9.3f" [capture_skew $inst $lane $corner]]
    }
    puts $row
    set data [[$inst findITerm D] getNet]
    while {$data ne "NULL"} {
      set driver ""
      foreach iterm [$data getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      $data setDoNotTouch true
      if {$driver eq ""} break
      $driver setDoNotTouch true
      set data [[$driver findITerm A] getNet]
      if {$data eq "NULL" || [llength [$data getBTerms]]} break
    }
  }
}

# ============================================================================
# Repair on the built tree
# ============================================================================

source $::env(CTS_REPAIR_TCL)
