# ============================================================================
# cts_repair.tcl : timing repair once the clock tree stands
# ============================================================================

# Constraints on the built tree
# The port delays count from the mean clock arrival at the registers, which
# the SDC finds only with propagated clocks, so it is read again here.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# Setup and hold at both corners
repair_timing_helper

# Legalisation
detailed_placement
check_placement -verbose

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
