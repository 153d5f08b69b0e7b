// ============================================================================
// diff_align.sv : difference-channel interpolation and derotation
// ============================================================================

module diff_align (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               in_reset,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               fire,
  input  logic               mark,
  input  logic        [9:0]  mu,
  input  logic signed [13:0] cos_value,
  input  logic signed [13:0] sin_value,
  input  logic signed [16:0] q_i,
  input  logic signed [16:0] q_q,
  input  logic        [30:0] m2,
  input  logic signed [23:0] x_prev_i,
  input  logic signed [23:0] x_base_i,
  input  logic signed [23:0] x_next_i,
  input  logic signed [23:0] x_next2_i,
  input  logic signed [23:0] x_prev_q,
  input  logic signed [23:0] x_base_q,
  input  logic signed [23:0] x_next_q,
  input  logic signed [23:0] x_next2_q,
  output logic               out_valid,
  output logic signed [23:0] out_e_i,
  output logic signed [23:0] out_e_q,
  output logic signed [16:0] out_q_i,
  output logic signed [16:0] out_q_q,
  output logic        [30:0] out_m2
);

  localparam int STAGES = 6;

  typedef struct packed {
    logic signed [13:0] cos_value;
    logic signed [13:0] sin_value;
  } phase_t;

  typedef struct packed {
    logic signed [16:0] q_i;
    logic signed [16:0] q_q;
    logic        [30:0] m2;
  } fields_t;

  // Stage k holds the decision in cycle y + k, where y is its firing cycle.
  logic               valid     [1:STAGES];
  logic               stage_clk [2:STAGES];
  phase_t             phase_1;
  phase_t             phase_2;
  phase_t             phase_3;
  fields_t            fields_1;
  fields_t            fields_2;
  fields_t            fields_3;
  fields_t            fields_4;
  fields_t            fields_5;
  fields_t            fields_6;
  logic signed [23:0] d_i;
  logic signed [23:0] d_q;
  logic signed [37:0] di_cos;
  logic signed [37:0] dq_sin;
  logic signed [37:0] dq_cos;
  logic signed [37:0] di_sin;
  logic signed [38:0] sum_i;
  logic signed [38:0] sum_q;
  logic signed [25:0] scaled_i;
  logic signed [25:0] scaled_q;

  // Interpolation on the window, d valid in y + 3
  // The first stage loads in every cycle, because fire comes through the
  // queue's 16-bit compare and is too deep for a gate enable. The later
  // stages load behind a valid decision.
  farrow_interp #(.WIDTH(24), .STAGE1_GATED(1'b0)) u_interp_i (
    .clk         (clk),
    .scan_en     (scan_en),
    .in_reset    (in_reset),
    .stage1_load (1'b1),
    .stage2_load (valid[1]),
    .stage3_load (valid[2]),
    .x_prev      (x_prev_i),
    .x_base      (x_base_i),
    .x_next      (x_next_i),
    .x_next2     (x_next2_i),
    .mu          (mu),
    .y           (d_i)
  );

  farrow_interp #(.WIDTH(24), .STAGE1_GATED(1'b0)) u_interp_q (
    .clk         (clk),
    .scan_en     (scan_en),
    .in_reset    (in_reset),
    .stage1_load (1'b1),
    .stage2_load (valid[1]),
    .stage3_load (valid[2]),
    .x_prev      (x_prev_q),
    .x_base      (x_base_q),
    .x_next      (x_next_q),
    .x_next2     (x_next2_q),
    .mu          (mu),
    .y           (d_q)
  );

  // Valid pipeline, only marked decisions travel on and a clear discards them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= STAGES; k++) begin
        valid[k] <= 1'b0;
      end
    end else begin
      valid[1] <= fire && mark && !clear;
      for (int k = 2; k <= STAGES; k++) begin
        valid[k] <= valid[k-1] && !clear;
      end
    end
  end

  // Stage clocks
  // Stage k loads only behind a decision in stage k - 1. A stage loaded
  // without one is never read, because only valid stages travel on.
  for (genvar k = 2; k <= STAGES; k++) begin : g_stage
    logic stage_clock_enable;

    assign stage_clock_enable = valid[k-1] || in_reset;

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_clock_enable),
      .scan_enable (scan_en),
      .clk_gated   (stage_clk[k])
    );
  end

  // Decision fields travelling beside the samples
  // Stage 1 takes the head in every cycle, as the interpolators' first stage
  // does.
  always_ff @(posedge clk) begin
    phase_1  <= '{cos_value: cos_value, sin_value: sin_value};
    fields_1 <= '{q_i: q_i, q_q: q_q, m2: m2};
  end

  always_ff @(posedge stage_clk[2]) begin
    phase_2  <= phase_1;
    fields_2 <= fields_1;
  end

  always_ff @(posedge stage_clk[3]) begin
    phase_3  <= phase_2;
    fields_3 <= fields_2;
  end

  always_ff @(posedge stage_clk[4]) begin
    fields_4 <= fields_3;
  end

  always_ff @(posedge stage_clk[5]) begin
    fields_5 <= fields_4;
  end

  // Derotation products, valid in y + 5
  mult_2stage #(.A_WIDTH(24), .B_WIDTH(14)) u_di_cos (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_reset  (in_reset),
    .part_load (valid[3]),
    .sum_load  (valid[4]),
    .a         (d_i),
    .b         (phase_3.cos_value),
    .p         (di_cos)
  );

  mult_2stage #(.A_WIDTH(24), .B_WIDTH(14)) u_dq_sin (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_reset  (in_reset),
    .part_load (valid[3]),
    .sum_load  (valid[4]),
    .a         (d_q),
    .b         (phase_3.sin_value),
    .p         (dq_sin)
  );

  mult_2stage #(.A_WIDTH(24), .B_WIDTH(14)) u_dq_cos (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_reset  (in_reset),
    .part_load (valid[3]),
    .sum_load  (valid[4]),
    .a         (d_q),
    .b         (phase_3.cos_value),
    .p         (dq_cos)
  );

  mult_2stage #(.A_WIDTH(24), .B_WIDTH(14)) u_di_sin (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_reset  (in_reset),
    .part_load (valid[3]),
    .sum_load  (valid[4]),
    .a         (d_i),
    .b         (phase_3.sin_value),
    .p         (di_sin)
  );

  // Rotated error sample, valid in y + 6
  assign sum_i    = 39'(di_cos) + 39'(dq_sin);
  assign sum_q    = 39'(dq_cos) - 39'(di_sin);
  assign scaled_i = 26'(sum_i >>> 13);
  assign scaled_q = 26'(sum_q >>> 13);

  always_ff @(posedge stage_clk[6]) begin
    fields_6 <= fields_5;

    if (scaled_i[25:23] != {3{scaled_i[25]}}) begin
      out_e_i <= {scaled_i[25], {23{!scaled_i[25]}}};
    end else begin
      out_e_i <= scaled_i[23:0];
    end

    if (scaled_q[25:23] != {3{scaled_q[25]}}) begin
      out_e_q <= {scaled_q[25], {23{!scaled_q[25]}}};
    end else begin
      out_e_q <= scaled_q[23:0];
    end
  end

  assign out_valid = valid[STAGES];
  assign out_q_i   = fields_6.q_i;
  assign out_q_q   = fields_6.q_q;
  assign out_m2    = fields_6.m2;

endmodule
