# ============================================================================
# physical_netlist.tcl : netlist with every placed cell and supply pin
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# Taps, decap, fill and the spare cells stay, with their supply pins, so the
# netlist describes every cell of the layout as LVS sees it.
write_verilog -include_pwr_gnd $::env(NETLIST)
