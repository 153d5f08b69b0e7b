// ============================================================================
// mult_2stage.sv : signed multiplier split over two register stages
// ============================================================================

// The product of a and b appears on p two cycles after a and b are presented.
// Stage 1 registers the partial products of the low and high halves of b,
// stage 2 adds them. Each stage has a clock gate of its own and loads only
// while its load input holds.
module mult_2stage #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              in_reset,
  input  logic                              part_load,
  input  logic                              sum_load,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] p
);

  localparam int LOW_WIDTH  = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
  localparam int P_WIDTH    = A_WIDTH + B_WIDTH;

  logic signed [LOW_WIDTH:0]            b_low;
  logic signed [HIGH_WIDTH-1:0]         b_high;
  logic signed [A_WIDTH+LOW_WIDTH:0]    part_low;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0] part_high;
  logic signed [P_WIDTH-1:0]            low_wide;
  logic signed [P_WIDTH-1:0]            high_wide;
  logic                                 part_clock_enable;
  logic                                 part_clk;
  logic                                 sum_clock_enable;
  logic                                 sum_clk;

  // Stage clocks
  assign part_clock_enable = part_load | in_reset;
  assign sum_clock_enable  = sum_load | in_reset;

  clock_gate u_part_gate (
    .clk         (clk),
    .enable      (part_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (part_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (sum_clk)
  );

  // Low half unsigned, high half signed
  assign b_low  = {1'b0, b[LOW_WIDTH-1:0]};
  assign b_high = b[B_WIDTH-1:LOW_WIDTH];

  // Partial products
  always_ff @(posedge part_clk) begin
    part_low  <= a * b_low;
    part_high <= a * b_high;
  end

  // Sum
  assign low_wide  = P_WIDTH'(part_low);
  assign high_wide = P_WIDTH'(part_high) <<< LOW_WIDTH;

  always_ff @(posedge sum_clk) begin
    p <= high_wide + low_wide;
  end

endmodule
