// ============================================================================
// diff_align.sv : difference-channel interpolation and derotation
// ============================================================================

module diff_align (
  input  logic               clk,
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

  // Stage k holds the decision in cycle y + k, where y is its firing cycle.
  logic               valid    [1:STAGES];
  logic signed [13:0] cos_pipe [1:3];
  logic signed [13:0] sin_pipe [1:3];
  logic signed [16:0] qi_pipe  [1:STAGES];
  logic signed [16:0] qq_pipe  [1:STAGES];
  logic        [30:0] m2_pipe  [1:STAGES];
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
  farrow_interp #(.WIDTH(24)) u_interp_i (
    .clk     (clk),
    .x_prev  (x_prev_i),
    .x_base  (x_base_i),
    .x_next  (x_next_i),
    .x_next2 (x_next2_i),
    .mu      (mu),
    .y       (d_i)
  );

  farrow_interp #(.WIDTH(24)) u_interp_q (
    .clk     (clk),
    .x_prev  (x_prev_q),
    .x_base  (x_base_q),
    .x_next  (x_next_q),
    .x_next2 (x_next2_q),
    .mu      (mu),
    .y       (d_q)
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

  // Decision fields travelling beside the samples
  always_ff @(posedge clk) begin
    cos_pipe[1] <= cos_value;
    sin_pipe[1] <= sin_value;
    qi_pipe[1]  <= q_i;
    qq_pipe[1]  <= q_q;
    m2_pipe[1]  <= m2;
    for (int k = 2; k <= 3; k++) begin
      cos_pipe[k] <= cos_pipe[k-1];
      sin_pipe[k] <= sin_pipe[k-1];
    end
    for (int k = 2; k <= STAGES; k++) begin
      qi_pipe[k] <= qi_pipe[k-1];
      qq_pipe[k] <= qq_pipe[k-1];
      m2_pipe[k] <= m2_pipe[k-1];
    end
  end

  // Derotation products, valid in y + 5
  mult_2stage #(.A_WIDTH(24), .B_WIDTH(14)) u_di_cos (
    .clk (clk),
    .a   (d_i),
    .b   (cos_pipe[3]),
    .p   (di_cos)
  );

  mult_2stage #(.A_WIDTH(24), .B_WIDTH(14)) u_dq_sin (
    .clk (clk),
    .a   (d_q),
    .b   (sin_pipe[3]),
    .p   (dq_sin)
  );

  mult_2stage #(.A_WIDTH(24), .B_WIDTH(14)) u_dq_cos (
    .clk (clk),
    .a   (d_q),
    .b   (cos_pipe[3]),
    .p   (dq_cos)
  );

  mult_2stage #(.A_WIDTH(24), .B_WIDTH(14)) u_di_sin (
    .clk (clk),
    .a   (d_i),
    .b   (sin_pipe[3]),
    .p   (di_sin)
  );

  // Rotated error sample, valid in y + 6
  assign sum_i    = 39'(di_cos) + 39'(dq_sin);
  assign sum_q    = 39'(dq_cos) - 39'(di_sin);
  assign scaled_i = 26'(sum_i >>> 13);
  assign scaled_q = 26'(sum_q >>> 13);

  always_ff @(posedge clk) begin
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
  assign out_q_i   = qi_pipe[STAGES];
  assign out_q_q   = qq_pipe[STAGES];
  assign out_m2    = m2_pipe[STAGES];

endmodule
