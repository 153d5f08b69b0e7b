// ============================================================================
// gate_model.sv : clock gate and tie cells for the proofs
// ============================================================================

// A latch open while CLK is low holds GATE or SCE, and GCLK is CLK while it
// holds 1. The proofs run with multiclock on, so the latch and every register
// behind GCLK keep their own timing.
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

// Tie cell of the revision bits
module sky130_fd_sc_hd__conb_1 (
  output logic HI,
  output logic LO
);

  assign HI = 1'b1;
  assign LO = 1'b0;

endmodule
