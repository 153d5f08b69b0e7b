# ============================================================================
# carnlough_trk_shift.sdc : scan shift mode constraints
# ============================================================================

# The speed grade (SDC_GRADE) gives the periods, and every figure below that
# follows a period comes from carnlough_trk_grade.tcl beside this file.
source [file join [file dirname [file normalize [info script]]] carnlough_trk_grade.tcl]

# ============================================================================
# Clock
# ============================================================================

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks scan_clk]
}

set_clock_uncertainty -setup $scan_uncertainty [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# ============================================================================
# Mode
# ============================================================================

# Shift: scan_mode selects scan_clk at every clock mux and bypasses the reset
# synchronisers, and scan_en makes every scan register take its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Variation and environment
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, so its delays get 10% each way
set sram_cell [get_lib_cells */sky130_sram_1kbyte_1rw1r_8x1024_8]
set_timing_derate -cell_delay -early 0.90 $sram_cell
set_timing_derate -cell_delay -late  1.10 $sram_cell

# Drivers and loads at the pins (load in pF, the library's unit)
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAMs' address and mask pins carry a 0.04 ns slew limit that no cell
# meets. They are held to this design limit in its place.
set_max_transition 0.75 [current_design]

# ============================================================================
# Scan chains, scan_clk
# ============================================================================

source /opt/signoff/sdc.tcl

set scan_outside [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_outside -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0  [get_ports {scan_out[*]}]

# ============================================================================
# Functional ports, scan_clk
# ============================================================================

set functional_inputs [get_ports {
  rx_d[*] rx_v
  s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid
  s_axil_wdata[*]  s_axil_wstrb[*]  s_axil_wvalid
  s_axil_bready
  s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid
  s_axil_rready
  err_tready
}]
set functional_outputs [get_ports {
  s_axil_awready s_axil_wready
  s_axil_bresp[*] s_axil_bvalid
  s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid
  err_tdata[*] err_tvalid
}]

# These ports are held against scan_clk so that none is left without a delay,
# but their paths carry nothing that is shifted out. With scan_en at 1 every
# scan register takes its scan input, and the capture registers, which are
# off the chains, feed only D pins that scan_en deselects.
set_input_delay  -clock scan_clk -max $scan_budget $functional_inputs
set_input_delay  -clock scan_clk -min 0.0  $functional_inputs
set_output_delay -clock scan_clk -max $scan_budget $functional_outputs
set_output_delay -clock scan_clk -min 0.0  $functional_outputs
set_false_path -from $functional_inputs
set_false_path -to   $functional_outputs

# ============================================================================
# Resets
# ============================================================================

# The reset ports are asynchronous, and in scan_mode they reach every reset
# pin past the bypassed synchronisers. Each is bounded as in operation, to
# one period of its own domain, and hold is not checked on them.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay $cfg_period  -ignore_clock_latency -from [get_ports rst_cfg_n]
set_max_delay $rx_period   -ignore_clock_latency -from [get_ports rst_rx_n]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n rst_rx_n}]
