# ============================================================================
# route_gate.tcl : global route checked before detailed routing
# ============================================================================

source [file join [file dirname [info script]] padding.tcl]

# Detailed routing takes most of the run, so it starts only from a global
# route without overflow and with timing nearly met. The stock step stops on
# a global route that failed; the slack limits are checked here.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
puts [format "Global route: worst setup slack %.3f ns, worst hold slack %.3f ns" $setup_slack $hold_slack]

if {$setup_slack < $::env(ROUTE_MIN_SETUP_SLACK) || $hold_slack < $::env(ROUTE_MIN_HOLD_SLACK)} {
  utl::error FLW 921 [format "route_gate: slack at global route (setup %.3f, hold %.3f ns) is below the limits for detailed routing (%s, %s ns)" \
    $setup_slack $hold_slack $::env(ROUTE_MIN_SETUP_SLACK) $::env(ROUTE_MIN_HOLD_SLACK)]
}
