# ============================================================================
# clocks_only.sdc : deliberate bad input for the pin table
# ============================================================================

# The functional clocks without any port delay, so that scripts/pin_table.tcl
# finds data ports with no clock and must fail.
create_clock -name clk_core -period 13.3333 [get_ports clk_core]
create_clock -name clk_cfg  -period 26.6666 [get_ports clk_cfg]
create_clock -name rx_fclk  -period 16.6666 [get_ports rx_fclk]
