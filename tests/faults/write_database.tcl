# ============================================================================
# write_database.tcl : OpenROAD database of a routed DEF
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)
write_db $::env(DATABASE)
