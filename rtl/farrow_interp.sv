// ============================================================================
// farrow_interp.sv : parabolic Farrow interpolator, alpha 0.5
// ============================================================================

module farrow_interp #(
  parameter int WIDTH        = 16,
  parameter bit STAGE1_GATED = 1'b1
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    in_reset,
  input  logic                    stage1_load,
  input  logic                    stage2_load,
  input  logic                    stage3_load,
  input  logic signed [WIDTH-1:0] x_prev,
  input  logic signed [WIDTH-1:0] x_base,
  input  logic signed [WIDTH-1:0] x_next,
  input  logic signed [WIDTH-1:0] x_next2,
  input  logic        [9:0]       mu,
  output logic signed [WIDTH-1:0] y
);

  localparam int V2_WIDTH  = WIDTH + 2;
  localparam int V1_WIDTH  = WIDTH + 3;
  localparam int A_WIDTH   = WIDTH + 4;
  localparam int SUM_WIDTH = WIDTH + 5;

  logic signed [V1_WIDTH-1:0]   prev_wide;
  logic signed [V1_WIDTH-1:0]   base_wide;
  logic signed [V1_WIDTH-1:0]   next_wide;
  logic signed [V1_WIDTH-1:0]   next2_wide;
  logic signed [V2_WIDTH-1:0]   v2_next;
  logic signed [V1_WIDTH-1:0]   v1_next;
  logic signed [V2_WIDTH-1:0]   v2;
  logic signed [V1_WIDTH-1:0]   v1;
  logic signed [WIDTH-1:0]      base_1;
  logic signed [WIDTH-1:0]      base_2;
  logic        [9:0]            mu_1;
  logic        [9:0]            mu_2;
  logic signed [V2_WIDTH+10:0]  v2_product;
  logic signed [A_WIDTH-1:0]    a_next;
  logic signed [A_WIDTH-1:0]    a;
  logic signed [A_WIDTH+10:0]   a_product;
  logic signed [SUM_WIDTH-1:0]  sum;
  logic                         sum_fits;
  logic signed [WIDTH-1:0]      y_next;
  logic                         stage1_clock_enable;
  logic                         stage1_clk;
  logic                         stage2_clock_enable;
  logic                         stage2_clk;
  logic                         stage3_clock_enable;
  logic                         stage3_clk;

  // Stage clocks
  assign stage1_clock_enable = stage1_load | in_reset;
  assign stage2_clock_enable = stage2_load | in_reset;
  assign stage3_clock_enable = stage3_load | in_reset;

  // A first stage that loads in every cycle takes the free clock
  if (STAGE1_GATED) begin : g_stage1_gate
    clock_gate u_stage1_gate (
      .clk         (clk),
      .enable      (stage1_clock_enable),
      .scan_enable (scan_en),
      .clk_gated   (stage1_clk)
    );
  end else begin : g_stage1_free
    assign stage1_clk = clk;
  end

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage2_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (stage2_clk)
  );

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage3_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (stage3_clk)
  );

  // Stage 1: polynomial coefficients
  assign prev_wide  = V1_WIDTH'(x_prev);
  assign base_wide  = V1_WIDTH'(x_base);
  assign next_wide  = V1_WIDTH'(x_next);
  assign next2_wide = V1_WIDTH'(x_next2);

  assign v2_next = V2_WIDTH'(x_next2) - V2_WIDTH'(x_next) - V2_WIDTH'(x_base) + V2_WIDTH'(x_prev);
  assign v1_next = (next_wide <<< 1) + next_wide - next2_wide - base_wide - prev_wide;

  always_ff @(posedge stage1_clk) begin
    v2     <= v2_next;
    v1     <= v1_next;
    base_1 <= x_base;
    mu_1   <= mu;
  end

  // Stage 2: A = ((V2 * mu) >>> 10) + V1
  assign v2_product = v2 * signed'({1'b0, mu_1});
  assign a_next     = A_WIDTH'(v2_product >>> 10) + A_WIDTH'(v1);

  always_ff @(posedge stage2_clk) begin
    a      <= a_next;
    base_2 <= base_1;
    mu_2   <= mu_1;
  end

  // Stage 3: y = sat(x[m] + ((A * mu) >>> 11))
  assign a_product = a * signed'({1'b0, mu_2});
  assign sum       = SUM_WIDTH'(a_product >>> 11) + SUM_WIDTH'(base_2);
  assign sum_fits  = (sum[SUM_WIDTH-1:WIDTH-1] == {(SUM_WIDTH - WIDTH + 1){sum[SUM_WIDTH-1]}});
  assign y_next    = sum_fits ? sum[WIDTH-1:0] : {sum[SUM_WIDTH-1], {(WIDTH - 1){~sum[SUM_WIDTH-1]}}};

  always_ff @(posedge stage3_clk) begin
    y <= y_next;
  end

endmodule
