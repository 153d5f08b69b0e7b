// ============================================================================
// gate_check.sv : gated register against a register with enable
// ============================================================================

// With multiclock on, a register behind clock_gate must hold exactly what a
// register on the ungated clock with the same enable holds.
module gate_check (
  input  logic       clk,
  input  logic       enable,
  input  logic       scan_enable,
  input  logic [3:0] data
);
  logic       gated_clk;
  logic [3:0] gated = 4'd0;
  logic [3:0] reference = 4'd0;

  clock_gate u_gate (.clk, .enable, .scan_enable, .clk_gated (gated_clk));

  always_ff @(posedge gated_clk) gated <= data;

`ifdef INVERTED
  always_ff @(posedge clk) if (!(enable || scan_enable)) reference <= data;
`else
  always_ff @(posedge clk) if (enable || scan_enable) reference <= data;
`endif

  always_comb assert (gated == reference);
endmodule
