# ============================================================================
# tight_hold.sdc : deliberate bad input for the capture hold check
# ============================================================================

# The shift constraints with 1 ns of hold uncertainty, which no path of the
# routed design meets, so scripts/capture_hold.tcl must fail on it.
source [file join [file dirname [info script]] .. .. flow sdc carnlough_trk_shift.sdc]
set_clock_uncertainty -hold 1.0 [get_clocks scan_clk]
