# ============================================================================
# spare_faults.tcl : spare group removed or spare input left open in a DEF
# ============================================================================
#
# Usage: FAULT=missing_group|floating_input DEF=in.def BAD_DEF=out.def \
#        LEF_FILES="..." openroad -exit -no_init tests/ci/spare_faults.tcl
#
# missing_group:  every cell and tie net of one grid group is removed
# floating_input: one NAND2 input of a grid group leaves its tie net

set repo [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set rule "print-%:\n\t@echo \$(\$*)\n"
set prefix [string trim [exec make --no-print-directory -s -f $repo/flow/config.mk -f - print-SPARE_PREFIX << $rule]]

foreach file $::env(LEF_FILES) {
  read_lef $file
}
read_def $::env(DEF)
set block [ord::get_db_block]

switch $::env(FAULT) {
  missing_group {
    set group "${prefix}g050"
    set removed 0
    foreach inst [$block getInsts] {
      if {[string match "${group}_*" [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    foreach name [list ${group}_lo ${group}_hi] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    if {$removed == 0} {
      error "spare_faults: no cell of $group"
    }
    puts "spare_faults: $group removed, $removed cells"
  }
  floating_input {
    set inst [$block findInst "${prefix}g000_nand0"]
    if {$inst eq "NULL"} {
      error "spare_faults: no ${prefix}g000_nand0"
    }
    set pin [$inst findITerm B]
    [$pin getNet] setDoNotTouch 0
    $pin disconnect
    puts "spare_faults: ${prefix}g000_nand0/B left open"
  }
  default {
    error "spare_faults: unknown FAULT $::env(FAULT), expected missing_group or floating_input"
  }
}

write_def $::env(BAD_DEF)
