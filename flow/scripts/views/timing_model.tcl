# ============================================================================
# timing_model.tcl : Liberty model of the block at one corner
# ============================================================================

read_db $::env(DATABASE)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

write_timing_model -library_name $::env(LIBRARY) -cell_name $::env(DESIGN) $::env(MODEL)
