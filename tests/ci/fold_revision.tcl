# ============================================================================
# fold_revision.tcl : revision tie cells folded or crossed in a DEF
# ============================================================================
#
# Usage: FAULT=folded|crossed DEF=in.def BAD_DEF=out.def LEF_FILES="..." \
#        openroad -exit -no_init tests/ci/fold_revision.tcl
#
# folded:  each revision tie cell is removed and a new tie cell of another
#          name drives its readers, as synthesis leaves a folded constant
# crossed: the read nets of bits 0 and 1 trade drivers, so that INFO reads
#          revision 1 where the sources give 2

set repo [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set rule "print-%:\n\t@echo \$(\$*)\n"
set pattern [string trim [exec make --no-print-directory -s -f $repo/flow/config.mk -f - print-REVISION_CELLS << $rule]]

foreach file $::env(LEF_FILES) {
  read_lef $file
}
read_def $::env(DEF)
set db    [ord::get_db]
set block [ord::get_db_block]

set ties [dict create]
foreach inst [$block getInsts] {
  if {[string match $pattern [$inst getName]] && [regexp {\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
    dict set ties $bit $inst
  }
}
if {[dict size $ties] != 8} {
  error "fold_revision: [dict size $ties] tie cells match $pattern, expected 8"
}

switch $::env(FAULT) {
  folded {
    dict for {bit inst} $ties {
      foreach pin {HI LO} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
        set tie [odb::dbInst_create $block [$inst getMaster] "fold_tie_$bit"]
        $tie setOrient [$inst getOrient]
        $tie setLocation {*}[$inst getLocation]
        $tie setPlacementStatus PLACED
        [$inst findITerm $pin] disconnect
        [$tie findITerm $pin] connect $net
        puts "fold_revision: [$net getName] now driven by fold_tie_$bit/$pin"
      }
      puts "fold_revision: [$inst getName] removed"
      odb::dbInst_destroy $inst
    }
  }
  crossed {
    # Each bit's read pin is the tie output whose net has readers
    set read_pins {}
    foreach bit {0 1} {
      foreach pin {HI LO} {
        set iterm [[dict get $ties $bit] findITerm $pin]
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
          lappend read_pins $iterm
        }
      }
    }
    if {[llength $read_pins] != 2} {
      error "fold_revision: bits 0 and 1 have [llength $read_pins] read pins, expected 2"
    }
    lassign $read_pins first second
    set first_net  [$first getNet]
    set second_net [$second getNet]
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
    puts "fold_revision: bit 0 [[$first getMTerm] getName] drives [$second_net getName],\
          bit 1 [[$second getMTerm] getName] drives [$first_net getName]"
  }
  default {
    error "fold_revision: unknown FAULT $::env(FAULT), expected folded or crossed"
  }
}

write_def $::env(BAD_DEF)
