# ============================================================================
# revision_ties.tcl : foreign ties or other revision straps in a copy
# ============================================================================
#
# Usage: CHANGE=foreign|restrapped DATABASE=in.odb COPY=out.odb \
#        openroad -exit -no_init tests/ci/revision_ties.tcl
#
# foreign:    the first gate that a revision bit holds low gets its other
#             AND pair tied low by a new tie cell, and the next such bit's
#             tie cell is renamed out of the revision pattern
# restrapped: bits 16 and 17 move to the other output of their tie cells,
#             so that INFO reads revision 1 where the sources give 2

set repo [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set rule "print-%:\n\t@echo \$(\$*)\n"
set pattern [string trim [exec make --no-print-directory -s -f $repo/flow/config.mk -f - print-REVISION_CELLS << $rule]]

read_db $::env(DATABASE)
set db    [ord::get_db]
set block [ord::get_db_block]

set ties [dict create]
foreach inst [$block getInsts] {
  if {[string match $pattern [$inst getName]] && [regexp {\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
    dict set ties $bit $inst
  }
}
if {[dict size $ties] != 8} {
  error "revision_ties: [dict size $ties] tie cells match $pattern, expected 8"
}
set bits [lsort -integer [dict keys $ties]]

# Output of a tie cell that drives the read path
proc read_pin {inst} {
  foreach name {HI LO} {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      return $iterm
    }
  }
  error "revision_ties: [$inst getName] drives nothing"
}

# The gate input that a tie cell's read net reaches
proc read_load {inst} {
  foreach iterm [[[read_pin $inst] getNet] getITerms] {
    if {[$iterm getInst] ne $inst && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "revision_ties: [$inst getName] reaches no gate input"
}

proc pin_name {iterm} {
  string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

switch $::env(CHANGE) {
  foreign {
    set foreign ""
    set renamed ""
    foreach bit $bits {
      set inst [dict get $ties $bit]
      if {[[[read_pin $inst] getMTerm] getName] ne "LO"} continue
      set load  [read_load $inst]
      set input [[$load getMTerm] getName]
      if {![regexp {^([AB])2$} $input -> pair]} continue
      set gate [$load getInst]

      if {$foreign eq ""} {
        # Foreign tie on the other AND pair
        # Its LO blocks that pair's first input, beside the revision bit's own
        # constant on the same gate.
        set other [expr {$pair eq "A" ? "B" : "A"}]
        set tied [$gate findITerm ${other}2]
        if {$tied eq "NULL"} continue
        set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] planted_tie]
        $tie setLocation {*}[$gate getLocation]
        $tie setPlacementStatus PLACED
        foreach supply {VPWR VGND VPB VNB} {
          [$tie findITerm $supply] connect [[$gate findITerm $supply] getNet]
        }
        set net [odb::dbNet_create $block planted_tie_lo]
        [$tie findITerm LO] connect $net
        $tied disconnect
        $tied connect $net
        set foreign [pin_name [$gate findITerm ${other}1]]
        puts "revision_ties: [pin_name $tied] on planted_tie/LO beside bit $bit on [pin_name $load]"
        puts "revision_ties: planted end $foreign"
      } elseif {$renamed eq ""} {
        # Revision cell out of the pattern
        set old_name [string map {\\ {}} [$inst getName]]
        set new_name "u_cfg.tie_bit$bit"
        $inst setDoNotTouch 0
        $inst rename $new_name
        $inst setDoNotTouch 1
        set renamed [pin_name [$gate findITerm ${pair}1]]
        puts "revision_ties: $old_name renamed $new_name"
        puts "revision_ties: planted end $renamed"
      }
    }
    if {$foreign eq "" || $renamed eq ""} {
      error "revision_ties: fewer than two revision bits on the LO output of an AND-OR gate"
    }
  }
  restrapped {
    # Other straps of bits 16 and 17
    # The read net keeps its name and loads and only changes the tie output
    # that drives it, as a metal change would. Cells and nets are
    # don't-touch, so the mark is cleared for the edit and set again.
    foreach bit {0 1} {
      set inst [dict get $ties $bit]
      set from_pin [read_pin $inst]
      set from [[$from_pin getMTerm] getName]
      set to [expr {$from eq "HI" ? "LO" : "HI"}]
      set to_pin [$inst findITerm $to]
      set read_net  [$from_pin getNet]
      set spare_net [$to_pin getNet]
      foreach object [list $inst $read_net $spare_net] {
        if {$object ne "NULL"} {
          $object setDoNotTouch 0
        }
      }
      $from_pin disconnect
      $to_pin disconnect
      $to_pin connect $read_net
      if {$spare_net ne "NULL"} {
        $from_pin connect $spare_net
      }
      foreach object [list $inst $read_net $spare_net] {
        if {$object ne "NULL"} {
          $object setDoNotTouch 1
        }
      }
      puts "revision_ties: bit [expr {16 + $bit}] [string map {\\ {}} [$read_net getName]] now on $to to [pin_name [read_load $inst]]"
    }
  }
  default {
    error "revision_ties: unknown CHANGE $::env(CHANGE), expected foreign or restrapped"
  }
}

write_db $::env(COPY)
