// ============================================================================
// gate_model.sv : integrated clock gate cell for the proofs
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
