// ============================================================================
// clock_gate.sv : latch-based clock gate with scan enable
// ============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  output logic clk_gated
);

  sky130_fd_sc_hd__sdlclkp_1 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_enable),
    .GCLK (clk_gated)
  );

endmodule
