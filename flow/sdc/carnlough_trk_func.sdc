# ============================================================================
# carnlough_trk_func.sdc : functional mode constraints
# ============================================================================

# The place-and-route flow reads this file with SDC_SCAN_FREE set to 1 in its
# environment. scan_clk then reaches every register beside the functional
# clocks, through the clock muxes, and scan_mode and scan_en stay free, so
# that one pass repairs functional and shift paths together.
set scan_free [expr {[info exists ::env(SDC_SCAN_FREE)] && $::env(SDC_SCAN_FREE) eq "1"}]

# The speed grade (SDC_GRADE) gives the periods, and every figure below that
# follows a period comes from carnlough_trk_grade.tcl beside this file.
source [file join [file dirname [file normalize [info script]]] carnlough_trk_grade.tcl]

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg  -period $cfg_period  [get_ports clk_cfg]
create_clock -name rx_fclk  -period $rx_period   [get_ports rx_fclk]

# rx_fclk as the ADC drives it at the pin. Only the lanes' input delays refer
# to it, so the lane window and the half-cycle margin below stay apart.
create_clock -name rx_fclk_pin -period $rx_period

if {$scan_free} {
  create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk_core clk_cfg rx_fclk}]
  if {$scan_free} {
    set_propagated_clock [get_clocks scan_clk]
  }
}

# Uncertainty, 2% of each period for setup
set_clock_uncertainty -setup $core_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup $cfg_uncertainty  [get_clocks clk_cfg]
set_clock_uncertainty -setup $rx_uncertainty   [get_clocks rx_fclk]
set_clock_uncertainty -hold  0.05    [get_clocks {clk_core clk_cfg rx_fclk}]

# Paths between the rising and falling halves of rx_fclk are timed at the
# ADC's worst duty cycle of 45%, which takes 5% of the period (0.83333 ns
# at 75 MHz, 0.78125 ns at 80 MHz) from each half-cycle on top of the 2%
# uncertainty.
set_clock_uncertainty -setup $rx_half_uncertainty -rise_from [get_clocks rx_fclk] -fall_to [get_clocks rx_fclk]
set_clock_uncertainty -setup $rx_half_uncertainty -fall_from [get_clocks rx_fclk] -rise_to [get_clocks rx_fclk]
set_clock_uncertainty -hold  0.05    -rise_from [get_clocks rx_fclk] -fall_to [get_clocks rx_fclk]
set_clock_uncertainty -hold  0.05    -fall_from [get_clocks rx_fclk] -rise_to [get_clocks rx_fclk]

# clk_core and clk_cfg come from one generator with aligned rising edges, so
# every path between them is timed as an ordinary synchronous path.

if {$scan_free} {
  set_clock_uncertainty -setup $scan_uncertainty [get_clocks scan_clk]
  set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

  # scan_clk and the functional clocks share every register behind the clock
  # muxes, which pass one of them at a time.
  set_clock_groups -physically_exclusive -group [get_clocks scan_clk] \
    -group [get_clocks {clk_core clk_cfg rx_fclk rx_fclk_pin}]
}

# ============================================================================
# Mode
# ============================================================================

# Scan is off in operation: scan_mode selects the functional clock at each
# clock mux, and scan_en makes every scan register take its D input. scan_in
# reaches only scan data pins, which Liberty checks whatever scan_en is.
if {!$scan_free} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports {scan_in[*]}]
}

# No scan register reads its scan data pin while scan_en is 0, but Liberty
# checks it all the same, and chains stitched by location pass between clock
# domains. Launched by a functional clock these paths are only bounded, like
# a crossing, with no hold check. Under scan_clk they are timed in full. The
# pins exist once the scan registers are in. scripts/scan_enable_check.tcl
# shows on the routed layout that every scan select is scan_en.
#
# In operation every path into these pins starts at a functional clock, as
# scan_in is held at 0, so the bound names only the pins. Written from the
# three clocks, the same bound is carried in the arrival of every path that
# they launch, which made each functional timing run some 25 times slower
# (Carnlough-TRK run 06 record, section 1).
set scan_data [get_pins -quiet */SCD]
if {[llength $scan_data] && $scan_free} {
  set functional_clocks [get_clocks {clk_core clk_cfg rx_fclk}]
  set_max_delay $core_period -ignore_clock_latency -from $functional_clocks -to $scan_data
  set_false_path -hold -from $functional_clocks -to $scan_data
} elseif {[llength $scan_data]} {
  set_max_delay $core_period -ignore_clock_latency -to $scan_data
  set_false_path -hold -to $scan_data
}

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
# ADC lanes, rx_fclk
# ============================================================================

# Centre-aligned DDR: each bit is valid from 1.3 ns before to 1.3 ns after
# its rx_fclk edge at the pins, so it changes 1.3 ns after one edge at the
# earliest and 1.3 ns before the next at the latest. The window is the ADC's,
# fixed in ns; the latest change follows the period (7.0333 ns at 60 MSps,
# 6.5125 ns at 64 MSps).
set lanes [get_ports {rx_d[*] rx_v}]
set_input_delay -clock rx_fclk_pin -max $lane_max $lanes
set_input_delay -clock rx_fclk_pin -min $lane_min $lanes
set_input_delay -clock rx_fclk_pin -max $lane_max -clock_fall -add_delay $lanes
set_input_delay -clock rx_fclk_pin -min $lane_min -clock_fall -add_delay $lanes

# A lane bit launched after one edge is captured at the next, opposite edge,
# and must hold past the edge of its own sense. The same-edge setup and
# opposite-edge hold pairs are no transfers: a bit captured at a rising edge
# was launched after the falling edge before it and is replaced 1.3 ns after
# that rising edge, so no bit is ever meant for the rising edge a full period
# on, and the same holds for the falling edge. The top-level bench drives the
# lanes by this rule and compares every captured word with the model. Only
# the lanes launch from rx_fclk_pin, so these cuts reach no other path.
set_false_path -setup -rise_from [get_clocks rx_fclk_pin] -rise_to [get_clocks rx_fclk]
set_false_path -setup -fall_from [get_clocks rx_fclk_pin] -fall_to [get_clocks rx_fclk]
set_false_path -hold  -rise_from [get_clocks rx_fclk_pin] -fall_to [get_clocks rx_fclk]
set_false_path -hold  -fall_from [get_clocks rx_fclk_pin] -rise_to [get_clocks rx_fclk]

# ============================================================================
# AXI4-Lite slave, clk_cfg
# ============================================================================

source /opt/signoff/sdc.tcl

set axi_inputs [get_ports {
  s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid
  s_axil_wdata[*]  s_axil_wstrb[*]  s_axil_wvalid
  s_axil_bready
  s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid
  s_axil_rready
}]
set axi_outputs [get_ports {
  s_axil_awready s_axil_wready
  s_axil_bresp[*] s_axil_bvalid
  s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid
}]

# 45% of the clk_cfg period on each side (12 ns at 37.5 MHz, 11.25 ns at
# 40 MHz), which leaves the combinational awvalid and wvalid to ready paths
# 10% of the period (interface specification, section 2.4)
set cfg_outside [at_mean_arrival clk_cfg]
set_input_delay  {*}$cfg_outside -max $axi_budget $axi_inputs
set_input_delay  {*}$cfg_outside -min 0.0  $axi_inputs
set_output_delay {*}$cfg_outside -max $axi_budget $axi_outputs
set_output_delay {*}$cfg_outside -min 0.0  $axi_outputs

# ============================================================================
# Pointing-error stream, clk_core
# ============================================================================

# 41.25% of the clk_core period on each side (5.5 ns at 75 MHz, 5.156 ns at
# 80 MHz)
set core_outside [at_mean_arrival clk_core]
set_input_delay  {*}$core_outside -max $stream_budget [get_ports err_tready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports err_tready]
set_output_delay {*}$core_outside -max $stream_budget [get_ports {err_tdata[*] err_tvalid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {err_tdata[*] err_tvalid}]

# scan_out shows the last register of each chain, which nothing reads in
# operation. It is timed like the stream.
set_output_delay {*}$core_outside -max $stream_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# ============================================================================
# Resets
# ============================================================================

# The reset ports are asynchronous. Each is bounded to one period of its own
# domain on every path: its synchroniser's first stages, the handshake
# outputs that follow the port level, and the FIFO pointer clear that
# rst_core_n and rst_rx_n drive together in test mode only. Hold is not
# checked on them.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay $cfg_period  -ignore_clock_latency -from [get_ports rst_cfg_n]
set_max_delay $rx_period   -ignore_clock_latency -from [get_ports rst_rx_n]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n rst_rx_n}]

# ============================================================================
# Crossings
# ============================================================================

# rx_fclk is asynchronous to clk_core and clk_cfg. It is crossed by the FIFO's
# Gray pointers and its words, which the synchronised pointer qualifies, by
# the pointer clear handshake and the synchronised rx reset, and by the
# Gray-coded event counts with their cleared flag. Each direction is bounded
# to the shorter period of its two clocks, so the bits of a Gray value arrive
# within one cycle of each other and the handshake and cleared-flag margins
# of the specification hold. Hold is not checked across them.
set_max_delay $bound_rx_core -ignore_clock_latency -from [get_clocks rx_fclk]  -to [get_clocks clk_core]
set_max_delay $bound_rx_core -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx_fclk]
set_max_delay $bound_rx_cfg  -ignore_clock_latency -from [get_clocks rx_fclk]  -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks rx_fclk]  -to [get_clocks {clk_core clk_cfg}]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_fclk]

# ============================================================================
# Scan ports in the place-and-route flow, scan_clk
# ============================================================================

if {$scan_free} {
  set scan_outside [at_mean_arrival scan_clk]
  set_input_delay  {*}$scan_outside -max $scan_budget [get_ports {scan_in[*] scan_en}]
  set_input_delay  {*}$scan_outside -min 0.0  [get_ports {scan_in[*] scan_en}]
  set_output_delay {*}$scan_outside -max $scan_budget -add_delay [get_ports {scan_out[*]}]
  set_output_delay {*}$scan_outside -min 0.0  -add_delay [get_ports {scan_out[*]}]

  # scan_mode is static: the tester sets it with the clocks stopped. It has a
  # delay so that no input reads as unconstrained.
  set_input_delay -clock scan_clk 0.0 [get_ports scan_mode]
  set_false_path -from [get_ports scan_mode]
}
