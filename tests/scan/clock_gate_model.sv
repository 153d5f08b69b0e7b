// ============================================================================
// clock_gate_model.sv : scan clock gate models for the shift simulation
// ============================================================================

// Models read from the Liberty view leave out the integrated clock gates, so
// the three sizes of sky130_fd_sc_hd__sdlclkp are written here: a latch open
// while CLK is low holds GATE or SCE, and GCLK is CLK while it holds 1.
module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

module sky130_fd_sc_hd__sdlclkp_2 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  sky130_fd_sc_hd__sdlclkp_1 u_gate (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));

endmodule

module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  sky130_fd_sc_hd__sdlclkp_1 u_gate (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));

endmodule
