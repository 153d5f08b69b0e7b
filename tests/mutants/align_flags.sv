// ============================================================================
// align_flags.sv : aligner passes on head fields only behind a valid
// ============================================================================

// One difference aligner with every input free. queue_fields.sby shows that
// the queue head of the two designs is equal whenever fire is 1, so the head
// fields are flagged in every other cycle. Each flag below is set while its
// bank may hold a value that differs between the designs: it shadows the
// bank on the bank's own gated clock and takes the flags of what the bank
// loads. No control register reads a data bank. The property is that the
// outputs are flagged only behind a low out_valid. The LEAK task flags the
// head fields in every cycle and must fail.
module align_flags (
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
  input  logic signed [23:0] x_next2_q
);
  logic active;
  logic in_reset;

  // Domain state for the clock gates, as in trk_core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) active <= 1'b0;
    else active <= 1'b1;
  end

  assign in_reset = !active;

  logic out_valid;

  diff_align u_align (
    .clk, .scan_en (1'b0), .in_reset, .rst_n, .clear, .fire, .mark, .mu, .cos_value, .sin_value, .q_i, .q_q, .m2,
    .x_prev_i, .x_base_i, .x_next_i, .x_next2_i, .x_prev_q, .x_base_q, .x_next_q, .x_next2_q,
    .out_valid, .out_e_i (), .out_e_q (), .out_q_i (), .out_q_q (), .out_m2 ()
  );

  // Head fields may differ
  logic head_flag;
`ifdef LEAK
  assign head_flag = 1'b1;
`else
  assign head_flag = !fire;
`endif

  // Bank flags, zero at the start as the registers are
  logic       first_flag = 1'b0;
  logic       interp_i_flag = 1'b0;
  logic       interp_q_flag = 1'b0;
  logic       d_i_flag = 1'b0;
  logic       d_q_flag = 1'b0;
  logic [5:2] stage_flag = '0;
  logic       part_flag = 1'b0;
  logic       product_flag = 1'b0;
  logic       out_flag = 1'b0;

  // First stage and interpolator input stage, on the free clock
  always_ff @(posedge clk) first_flag <= head_flag;

  // Interpolators
  always_ff @(posedge u_align.u_interp_i.stage2_clk) interp_i_flag <= first_flag;
  always_ff @(posedge u_align.u_interp_q.stage2_clk) interp_q_flag <= first_flag;
  always_ff @(posedge u_align.u_interp_i.stage3_clk) d_i_flag <= interp_i_flag;
  always_ff @(posedge u_align.u_interp_q.stage3_clk) d_q_flag <= interp_q_flag;

  // Phase and field stages
  always_ff @(posedge u_align.stage_clk[2]) stage_flag[2] <= first_flag;

  for (genvar k = 3; k <= 5; k++) begin : g_stage
    always_ff @(posedge u_align.stage_clk[k]) stage_flag[k] <= stage_flag[k-1];
  end

  // The four products share their loads, so one flag covers them
  always_ff @(posedge u_align.u_di_cos.part_clk) part_flag <= d_i_flag || d_q_flag || stage_flag[3];
  always_ff @(posedge u_align.u_di_cos.sum_clk) product_flag <= part_flag;

  // Outputs
  always_ff @(posedge u_align.stage_clk[6]) out_flag <= product_flag || stage_flag[5];

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
    assert (!(out_flag && out_valid));
  end
endmodule
