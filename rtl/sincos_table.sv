// ============================================================================
// sincos_table.sv : registered sine and cosine of the carrier phase
// ============================================================================

module sincos_table (
  input  logic               clk,
  input  logic        [9:0]  angle,
  output logic signed [13:0] cos_value,
  output logic signed [13:0] sin_value
);

  logic        [12:0] rising  [256];
  logic        [12:0] falling [256];
  logic        [7:0]  offset;
  logic        [12:0] sin_magnitude;
  logic        [12:0] cos_magnitude;
  logic               sin_negative;
  logic               cos_negative;
  logic signed [13:0] sin_positive;
  logic signed [13:0] cos_positive;

  // Quarter wave read forwards and backwards
  for (genvar i = 0; i < 256; i++) begin : g_quarter
    assign rising[i]  = trk_tables_pkg::SINE_QUARTER[i];
    assign falling[i] = trk_tables_pkg::SINE_QUARTER[256 - i];
  end

  // Quadrant folding
  // Cosine is the sine a quarter turn on, which adds one to angle[9:8].
  assign offset        = angle[7:0];
  assign sin_magnitude = angle[8] ? falling[offset] : rising[offset];
  assign cos_magnitude = angle[8] ? rising[offset] : falling[offset];
  assign sin_negative  = angle[9];
  assign cos_negative  = angle[9] ^ angle[8];

  assign sin_positive = signed'({1'b0, sin_magnitude});
  assign cos_positive = signed'({1'b0, cos_magnitude});

  always_ff @(posedge clk) begin
    sin_value <= sin_negative ? -sin_positive : sin_positive;
    cos_value <= cos_negative ? -cos_positive : cos_positive;
  end

endmodule
