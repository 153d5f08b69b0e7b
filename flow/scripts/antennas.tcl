# ============================================================================
# antennas.tcl : antenna repair on the global routes
# ============================================================================

# Each net is kept 30% under the kit's ratios, because detailed routing
# lengthens some wires after this check. The SRAM inputs are covered through
# the gate areas of the run-time copy of their LEF.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
