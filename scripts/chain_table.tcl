# ============================================================================
# chain_table.tcl : scan chain table traced through the routed netlist
# ============================================================================
#
# Usage: LEF_FILES="..." DEF=final.def CHAIN_FILE=scan_chains.tsv \
#        TABLE=scan_chains.rst openroad -exit -no_init -no_splash scripts/chain_table.tcl

proc stop {text} {
  puts "chain_table: FAIL $text"
  exit 1
}

foreach name {LEF_FILES DEF CHAIN_FILE TABLE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
foreach file [concat $::env(LEF_FILES) $::env(DEF) $::env(CHAIN_FILE)] {
  if {![file readable $file] || [file size $file] == 0} {
    stop "$file is missing or empty"
  }
}

set scan_clock scan_clk
set scan_in_pattern  {^scan_in\[([0-9]+)\]$}
set scan_out_pattern {^scan_out\[[0-9]+\]$}

if {[catch {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF)
} message]} {
  stop "reading the layout: $message"
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

proc kind_of {master} {
  set name [$master getName]
  if {[regexp {__(buf|clkbuf|bufbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} $name]} {
    return buffer
  }
  if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $name]} {
    return inverter
  }
  if {[regexp {__s?dlclkp_[0-9]+$} $name]} {
    return clock_gate
  }
  if {[regexp {__mux2_[0-9]+$} $name]} {
    return mux
  }
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    return scan_register
  }
  if {[$master findMTerm GATE] ne "NULL" || [$master findMTerm GATE_N] ne "NULL"} {
    return latch
  }
  return other
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Root of a clock net, traced back through buffers, inverters and clock gates
# to a port. At a scan clock multiplexer the tree is named by the functional
# clock port on its other input. The second value counts the inversions.
proc clock_root {net} {
  set start [$net getName]
  if {[dict exists $::roots $start]} {
    return [dict get $::roots $start]
  }
  set inversions 0
  while 1 {
    set port [input_port $net]
    if {$port ne ""} {
      set result [list $port $inversions]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set result [list "undriven net [$net getName]" $inversions]
      break
    }
    set inst [$driver getInst]
    set kind [kind_of [$inst getMaster]]
    if {$kind in {buffer inverter}} {
      set net [[$inst findITerm A] getNet]
      set inversions [expr {$inversions ^ ($kind eq "inverter")}]
    } elseif {$kind eq "clock_gate"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {$kind eq "mux"} {
      set sources [lmap pin {A0 A1} {lindex [clock_root [[$inst findITerm $pin] getNet]] 0}]
      set functional [lsearch -all -inline -not -exact $sources $::scan_clock]
      if {[llength $functional] == 1 && $::scan_clock in $sources} {
        set result [list [lindex $functional 0] $inversions]
      } else {
        set result [list "multiplexer [$inst getName] of [join $sources { and }]" $inversions]
      }
      break
    } else {
      set result [list "cell [$inst getName]" $inversions]
      break
    }
  }
  dict set ::roots $start $result
  return $result
}
set roots {}

proc clock_pin {inst} {
  foreach pin {CLK CLK_N GATE GATE_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Tree and active edge of a register, or the tree whose low or high phase
# opens a latch
proc tree_of {inst} {
  set iterm [clock_pin $inst]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return [list "no clock" -]
  }
  lassign [clock_root [$iterm getNet]] tree inversions
  set low_active [expr {[[$iterm getMTerm] getName] in {CLK_N GATE_N}}]
  if {[kind_of [$inst getMaster]] eq "latch"} {
    return [list $tree [expr {$low_active ^ $inversions ? "low" : "high"}]]
  }
  return [list $tree [expr {$low_active ^ $inversions ? "fall" : "rise"}]]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Scan data loads of a net, through buffers and inverters: the scan pins of
# registers, the D pins of latches, and scan output ports, each with the
# number of inversions on its way
proc scan_loads {net} {
  set loads {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item current inversions
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set kind [kind_of [$inst getMaster]]
      if {($kind eq "scan_register" && $pin eq "SCD") || ($kind eq "latch" && $pin eq "D")} {
        lappend loads [list instance $inst $inversions]
      } elseif {$kind in {buffer inverter} && $pin eq "A"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$inversions + ($kind eq "inverter")}]]
          }
        }
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp $::scan_out_pattern [$bterm getName]]} {
        lappend loads [list port $bterm $inversions]
      }
    }
  }
  return $loads
}

set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp $scan_in_pattern [$bterm getName] -> index]} {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]
if {![llength $chains]} {
  stop "the layout has no scan_in port"
}

set failures {}
set on_chain {}
foreach chain $chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  set end ""
  set inverted_links 0
  while {$end eq ""} {
    if {$net eq "NULL"} {
      lappend failures "chain $chain: an unconnected scan output after [llength $elements] elements"
      break
    }
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set names [lmap load $loads {[lindex $load 1] getName}]
      lappend failures "chain $chain: [llength $loads] scan loads after [llength $elements] elements ([join [lrange $names 0 3] {, }])"
      break
    }
    lassign [lindex $loads 0] type load count
    if {$count % 2} {
      incr inverted_links
    }
    if {$type eq "port"} {
      set end [$load getName]
      break
    }
    set name [$load getName]
    if {[dict exists $on_chain $name]} {
      lappend failures "chain $chain: $name is already on chain [dict get $on_chain $name]"
      break
    }
    dict set on_chain $name $chain
    set kind [kind_of [$load getMaster]]
    lappend elements [list [expr {$kind eq "latch" ? "latch" : "flop"}] $name [$load getMaster] {*}[tree_of $load]]
    set net [[$load findITerm Q] getNet]
  }
  dict set traced $chain [dict create elements $elements end $end inverted $inverted_links]
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    lappend failures "chain $chain ends at $end"
  }
}

# Every scan register stands on a chain
set off_chain {}
foreach inst [$block getInsts] {
  if {[kind_of [$inst getMaster]] eq "scan_register" && ![dict exists $on_chain [$inst getName]]} {
    lappend off_chain [$inst getName]
  }
}
if {[llength $off_chain]} {
  lappend failures "[llength $off_chain] scan registers on no chain ([join [lrange $off_chain 0 3] {, }])"
}

# A chain changes tree only through a lock-up latch
dict for {chain record} $traced {
  set previous ""
  foreach element [dict get $record elements] {
    lassign $element kind name master tree edge
    if {$kind eq "latch"} {
      if {$previous eq "" || [lindex $previous 0] ne "flop" || [lindex $previous 3] ne $tree} {
        lappend failures "chain $chain: lock-up latch $name does not follow a register of its own tree $tree"
      }
    } elseif {$previous ne "" && [lindex $previous 0] eq "flop" && [lindex $previous 3] ne $tree} {
      lappend failures "chain $chain: [lindex $previous 1] ([lindex $previous 3]) feeds $name ($tree) with no lock-up latch"
    }
    if {[$::block findBTerm $tree] eq "NULL"} {
      lappend failures "chain $chain: $name is clocked from $tree, not from a clock port"
    }
    set previous $element
  }
}

# ----------------------------------------------------------------------------
# The flow's chain file
# ----------------------------------------------------------------------------

# The order that the stitching wrote must be the order traced
set stream [open $::env(CHAIN_FILE)]
set listed {}
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 7} {
    close $stream
    stop "$::env(CHAIN_FILE): unreadable line '$line'"
  }
  lassign $fields chain position kind name
  dict lappend listed $chain [list $position $kind $name]
}
close $stream
foreach chain $chains {
  set file_order {}
  if {[dict exists $listed $chain]} {
    set file_order [lmap entry [lsort -integer -index 0 [dict get $listed $chain]] {lrange $entry 1 2}]
  }
  set trace_order [lmap element [dict get $traced $chain elements] {lrange $element 0 1}]
  if {$file_order ne $trace_order} {
    set at 0
    while {[lindex $file_order $at] eq [lindex $trace_order $at]} {
      incr at
    }
    lappend failures "chain $chain differs from $::env(CHAIN_FILE) at position $at:\
traced [lindex $trace_order $at 1], listed [lindex $file_order $at 1]"
  }
}
foreach chain [dict keys $listed] {
  if {$chain ni $chains} {
    lappend failures "$::env(CHAIN_FILE) lists chain $chain, which has no scan_in port"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "chain_table: FAIL $failure"
  }
  exit 1
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] rst_text.tcl]

proc plain {name} {
  string map {\\ {}} $name
}

set chain_rows {}
set latch_rows {}
set tree_rows {}
set total 0
foreach chain $chains {
  set elements [dict get $traced $chain elements]
  set flops [lsearch -all -inline -exact -index 0 $elements flop]
  set latches [lsearch -all -inline -exact -index 0 $elements latch]
  set trees {}
  foreach flop $flops {
    if {[lindex $trees end] ne [lindex $flop 3]} {
      lappend trees [lindex $flop 3]
    }
    dict incr tree_count [list $chain [lindex $flop 3]]
  }
  incr total [llength $flops]
  lappend chain_rows [list $chain "scan_in\[$chain\]" [dict get $traced $chain end] [llength $flops] \
    [join $trees ", "] [llength $latches] [dict get $traced $chain inverted] [plain [lindex $flops 0 1]] \
    [plain [lindex $flops end 1]]]
  set position 0
  foreach element $elements {
    lassign $element kind name master tree edge
    if {$kind eq "latch"} {
      set before [lindex $elements [expr {$position - 1}]]
      set after [lindex $elements [expr {$position + 1}]]
      lappend latch_rows [list $chain $position $name [$master getName] $tree $edge \
        "[lindex $before 3] to [lindex $after 3]"]
    }
    incr position
  }
}
dict for {key count} $tree_count {
  lappend tree_rows [list {*}$key $count]
}

set text {}
lappend text ".."
lappend text "   Generated by make chain-table from the routed layout, by tracing each"
lappend text "   chain from its scan_in port through the netlist. Do not edit."
lappend text ""
lappend text "============================="
lappend text "Carnlough-TRK scan chains"
lappend text "============================="
lappend text ""
lappend text "1. Chains"
lappend text "========="
lappend text ""
lappend text [paragraph "The block has [llength $chains] scan chains of muxed-D registers on\
scan_clk, $total registers in all, shifted with scan_mode and scan_en at 1.\
Each chain runs from its scan_in port to the scan_out port of the same index.\
Length counts the registers, and the clock trees are those of the functional\
clocks, in the order in which the chain passes them. An inverted link is one\
from a register or latch to the next through an odd number of inverters,\
which the test patterns must allow for."]
lappend text ""
lappend text [rst_table {Chain {Scan in} {Scan out} Length {Clock trees} {Lock-up latches} {Inverted links} {First register} {Last register}} $chain_rows]
lappend text ""
lappend text "2. Lock-up latches"
lappend text "=================="
lappend text ""
if {[llength $latch_rows]} {
  lappend text [paragraph "A chain passes from one clock tree to the next only through a lock-up\
latch, clocked by the tree that it leaves. Open gives the phase of that\
clock in which the latch is transparent. Position counts the elements of the\
chain, registers and latches, from 0 at scan_in."]
  lappend text ""
  lappend text [rst_table {Chain Position Latch Cell {Clock tree} Open Crossing} $latch_rows]
} else {
  lappend text [paragraph "No chain passes from one clock tree to another, so the chains hold no\
lock-up latch."]
}
lappend text ""
lappend text "3. Registers by clock tree"
lappend text "=========================="
lappend text ""
lappend text "The registers of each chain are counted by clock tree below."
lappend text ""
lappend text [rst_table {Chain {Clock tree} Registers} $tree_rows]
lappend text ""

set stream [open $::env(TABLE) w]
puts -nonewline $stream [join $text \n]
close $stream
puts "chain_table: [llength $chains] chains, $total registers, [llength $latch_rows] lock-up latches,\
order equal to $::env(CHAIN_FILE), written to $::env(TABLE)"
