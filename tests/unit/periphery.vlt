// ============================================================================
// periphery.vlt : lint waivers for the periphery and the top level
// ============================================================================

`verilator_config

// Cell library models are not ours to lint, and the tie cell's model drives
// its outputs by pull primitives, which lint takes for no driver
lint_off -rule DECLFILENAME -file "*/sky130_fd_sc_hd.v"
lint_off -rule DECLFILENAME -file "*/primitives.v"
lint_off -rule UNDRIVEN -file "*/sky130_fd_sc_hd.v" -match "*'HI'*"
lint_off -rule UNDRIVEN -file "*/sky130_fd_sc_hd.v" -match "*'LO'*"

// Each revision tie cell offers both levels, and the unused one stays open
// for a later change in metal
lint_off -rule UNUSEDSIGNAL -file "*/revision_ties.sv" -match "*'high'*"
lint_off -rule UNUSEDSIGNAL -file "*/revision_ties.sv" -match "*'low'*"

// Package constants that a given unit does not use
lint_off -rule UNUSEDPARAM -file "*/trk_pkg.sv"

// Address bits [1:0] are ignored by the register map
lint_off -rule UNUSEDSIGNAL -file "*/cfg_regs.sv" -match "*'s_axil_awaddr'\[1:0\]*"
lint_off -rule UNUSEDSIGNAL -file "*/cfg_regs.sv" -match "*'s_axil_araddr'\[1:0\]*"

// Protection bits are ignored, scan inputs wait for the stitched chains and
// the core's latency probes serve only the core-level testbench
lint_off -rule UNUSEDSIGNAL -file "*/carnlough_trk.sv" -match "*'s_axil_awprot'*"
lint_off -rule UNUSEDSIGNAL -file "*/carnlough_trk.sv" -match "*'s_axil_arprot'*"
lint_off -rule UNUSEDSIGNAL -file "*/carnlough_trk.sv" -match "*'scan_in'*"
lint_off -rule PINCONNECTEMPTY -file "*/carnlough_trk.sv" -match "*'probe_*"

// The FIFO also samples the synchronised rx reset as data, for the count
// clear and its flag and into clk_core for the pointer clear handshake
lint_off -rule SYNCASYNCNET -file "*/rx_fifo.sv" -match "*'write_rst_n'*"
