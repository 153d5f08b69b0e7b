# ============================================================================
# revision_check.tcl : revision tie cells drive the INFO read path
# ============================================================================
#
# Usage: DEF=placed.def LEF_FILES="tech.lef cells.lef sram.lef" \
#        [FLOW_CONFIG=flow/config.mk] openroad -exit -no_init scripts/revision_check.tcl

set repo [file dirname [file dirname [file normalize [info script]]]]
set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "revision_check: FAIL $text"
}

proc stop {text} {
  fail $text
  puts "revision_check: FAIL, $::failures faults"
  exit 1
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set tie_master     sky130_fd_sc_hd__conb_1
set bit_count      8
set read_register  u_cfg.s_axil_rdata
set info_low_bit   16
set register_input D

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {DEF LEF_FILES} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "$repo/flow/config.mk"}]
set rtl_file    $repo/rtl/cfg_regs.sv
foreach file [concat $::env(LEF_FILES) [list $::env(DEF) $config_file $rtl_file]] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# Cell name pattern from the layout settings
set rule "print-%:\n\t@echo \$(\$*)\n"
if {[catch {exec make --no-print-directory -s -f $config_file -f - print-REVISION_CELLS << $rule} cell_pattern]
    || [string trim $cell_pattern] eq ""} {
  stop "no REVISION_CELLS in $config_file"
}
set cell_pattern [string trim $cell_pattern]

# Revision value of the register file
set source [open $rtl_file]
set text [read $source]
close $source
if {![regexp {localparam\s+logic\s+\[7:0\]\s+REVISION\s*=\s*8'd([0-9]+)\s*;} $text -> revision]} {
  stop "no REVISION value in $rtl_file"
}
set revision [scan $revision %d]

if {[catch {
  foreach file $::env(LEF_FILES) {
    read_lef $file
  }
  read_def $::env(DEF)
} message]} {
  stop "reading the layout: $message"
}
set block [ord::get_db_block]

# Names as written, without the escapes of the DEF
proc plain {name} {
  string map {\\ {}} $name
}

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

set ties [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![string match [plain $cell_pattern] $name]} continue
  set master [[$inst getMaster] getName]
  if {$master ne $tie_master} {
    fail "$name is a $master, expected $tie_master"
    continue
  }
  if {![regexp {\[([0-9]+)\]} $name -> bit] || $bit >= $bit_count} {
    fail "$name carries no bit index below $bit_count"
    continue
  }
  if {[dict exists $ties $bit]} {
    fail "bit $bit has two tie cells, [plain [[dict get $ties $bit] getName]] and $name"
    continue
  }
  dict set ties $bit $inst
}
set found [llength [dict keys $ties]]
if {$found != $bit_count} {
  fail "$found tie cells match $cell_pattern, expected $bit_count (revision $revision)"
}

# ----------------------------------------------------------------------------
# Read path of each bit
# ----------------------------------------------------------------------------
# From the tie output that gives the revision's level, the net is followed
# through combinational cells to every register, macro or port that it
# reaches. The only end allowed is the data pin of the read data register
# of the same INFO bit.

proc reached {net} {
  set ends {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend ends [list port [$bterm getName] {}]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        lappend ends [list macro [plain [$inst getName]] $pin]
      } elseif {[$master isSequential]} {
        lappend ends [list register [plain [$inst getName]] $pin]
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $ends
}

proc readers {net} {
  set count 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr count }
    }
    incr count [llength [$net getBTerms]]
  }
  return $count
}

foreach bit [lsort -integer [dict keys $ties]] {
  set inst   [dict get $ties $bit]
  set name   [plain [$inst getName]]
  set level  [expr {($revision >> $bit) & 1}]
  set used   [expr {$level ? "HI" : "LO"}]
  set unused [expr {$level ? "LO" : "HI"}]
  set info   [expr {$info_low_bit + $bit}]
  set target [format {^%s\[%d\](\$.*)?$} [string map {. \\.} $read_register] $info]

  set open_net [[$inst findITerm $unused] getNet]
  if {[readers $open_net] > 0} {
    fail "$name/$unused drives [readers $open_net] pins, but bit $bit of revision $revision takes $used alone"
  }
  set net [[$inst findITerm $used] getNet]
  if {[readers $net] == 0} {
    fail "$name/$used drives nothing, so INFO\[$info\] does not come from it"
    continue
  }

  set hits 0
  set others {}
  foreach end [reached $net] {
    lassign $end kind end_name pin
    if {$kind eq "register" && [regexp $target $end_name] && $pin eq $register_input} {
      incr hits
      set hit "$end_name/$pin"
    } else {
      lappend others "$kind $end_name[expr {$pin eq {} ? {} : "/$pin"}]"
    }
  }
  if {$hits != 1} {
    fail "$name/$used does not reach the $register_input pin of $read_register\[$info\]"
  }
  if {[llength $others]} {
    set more [expr {[llength $others] > 5 ? " and [expr {[llength $others] - 5}] more" : ""}]
    fail "$name/$used also reaches [join [lrange $others 0 4] {, }]$more"
  }
  if {$hits == 1 && ![llength $others]} {
    puts "revision_check: ok   bit $bit: $name/$used reaches $hit alone"
  }
}

if {$failures} {
  puts "revision_check: FAIL, $failures faults"
  exit 1
}
puts "revision_check: PASS, $bit_count tie cells give revision $revision on INFO\[[expr {$info_low_bit + $bit_count - 1}]:$info_low_bit\]"
exit 0
