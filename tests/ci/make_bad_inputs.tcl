# ============================================================================
# make_bad_inputs.tcl : placed database and SDC with planted faults
# ============================================================================

# Each fault below must make one rule of ci_checks.tcl fail.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set core  [$block getCoreArea]

# Macros
# The first SRAM is moved half a width east plus 3 nm, onto its neighbour and
# off the grid. The last is pushed half a width out of the core.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set first [lindex $macros 0]
set last  [lindex $macros end]
foreach inst [list $first $last] {
  $inst setPlacementStatus PLACED
}
lassign [$first getLocation] x y
$first setLocation [expr {$x + [[$first getMaster] getWidth] / 2 + 3}] $y
lassign [$last getLocation] x y
$last setLocation [expr {[$core xMax] - [[$last getMaster] getWidth] / 2}] $y
foreach inst [list $first $last] {
  $inst setPlacementStatus FIRM
}

# Supplies
# One standard cell loses its VPWR connection.
foreach inst [$block getInsts] {
  set iterm [$inst findITerm VPWR]
  if {$iterm ne "NULL" && ![[$inst getMaster] isBlock] && [$iterm getNet] ne "NULL"} {
    $iterm disconnect
    puts "make_bad_inputs: [$inst getName]/VPWR disconnected"
    break
  }
}

# Unconstrained endpoint
# A new output port on the D net of a register has no output delay.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [$inst findITerm D] ne "NULL"} {
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL"} {
      set port [odb::dbBTerm_create $net spare_probe]
      $port setIoType OUTPUT
      puts "make_bad_inputs: port spare_probe on [$net getName]"
      break
    }
  }
}

# Unclocked registers
# A spare flip-flop takes its clock from a logic net instead of its tie
# cell, and a register outside the spare groups takes a tie cell on its
# clock pin. The exemption of tied spare registers must admit neither.
set rule "print-%:\n\t@echo \$(\$*)\n"
set repo   [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set prefix [string trim [exec make --no-print-directory -s -f $repo/flow/config.mk -f - print-SPARE_PREFIX << $rule]]
set logic_net ""
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *__nand2_* [[[$iterm getInst] getMaster] getName]]} {
      set logic_net $net
      break
    }
  }
  if {$logic_net ne ""} break
}
set spare ""
set register ""
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![regexp {__s?e?df} [[$inst getMaster] getName]]} continue
  if {$spare eq "" && [string match "${prefix}*" [$inst getName]]} {
    set spare $inst
  } elseif {$register eq "" && ![string match "${prefix}*" [$inst getName]]} {
    set register $inst
  }
}
if {$logic_net eq "" || $spare eq "" || $register eq ""} {
  error "make_bad_inputs: no logic net, spare register or other register in the database"
}
[[$spare findITerm CLK] getNet] setDoNotTouch 0
[$spare findITerm CLK] disconnect
[$spare findITerm CLK] connect $logic_net
puts "make_bad_inputs: unclocked [string map {\\ {}} [$spare getName]]/CLK on [$logic_net getName]"

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] planted_clock_tie]
set tied_net [odb::dbNet_create $block planted_clock_tie_lo]
[$tie findITerm LO] connect $tied_net
[$register findITerm CLK] disconnect
[$register findITerm CLK] connect $tied_net
puts "make_bad_inputs: unclocked [string map {\\ {}} [$register getName]]/CLK on [$tied_net getName]"

write_db $::env(BAD_DATABASE)

# Constraints
# Two lines that name objects the netlist lacks, after the project's SDC.
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set sdc [open $::env(BAD_SDC_FILE) w]
puts $sdc $text
puts $sdc "set_false_path -to \[get_pins u_core/no_such_register/D\]"
puts $sdc "set_input_delay 1.0 -clock clk_core \[get_ports no_such_port\]"
close $sdc
exit
