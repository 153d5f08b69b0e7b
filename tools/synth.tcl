# ============================================================================
# synth.tcl : gatesyn synthesis of carnlough_trk at the slow corner
# ============================================================================

set_thread_count $::env(NUM_CORES)

# Libraries, slow corner first, macros last
foreach liberty $::env(SYNTH_LIBS) {
  read_liberty $liberty
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Registers as the RTL names them
# The register check of sign-off pairs registers by name, so none may be
# merged, dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units of the floorplan kept apart
# Their cells then carry the unit's path in the flat netlist, which the
# placement regions go by.
set_keep_hierarchy matched_filter timing_recovery carrier_recovery decision_queue \
  delay_line diff_align correlator normalizer err_stream cfg_regs rx_fifo

# Sources
foreach folder $::env(RTL_INCLUDES) {
  read_rtl -include $folder
}
read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)

# Constraints
read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SYNTH_SDC)

# Build
# The inner stages change nothing in the netlist. They guide the equivalence
# check against the RTL.
synthesize -stages $::env(SYNTH_DIR)/stages
report_results
report_results > $::env(SYNTH_DIR)/results.txt
report_cell_usage -flat > $::env(SYNTH_DIR)/cells.txt
report_checks -path_count 20 > $::env(SYNTH_DIR)/paths.txt
write_netlist -flat -paths $::env(NETLIST)
