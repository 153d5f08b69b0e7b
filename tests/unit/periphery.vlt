// ============================================================================
// periphery.vlt : lint waivers for the periphery and the top level
// ============================================================================

`verilator_config

// Cell library models are not ours to lint
lint_off -rule DECLFILENAME -file "*/sky130_fd_sc_hd.v"
lint_off -rule DECLFILENAME -file "*/primitives.v"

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
