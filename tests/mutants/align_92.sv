// ============================================================================
// align_92.sv : difference aligner against mutant 92's copy
// ============================================================================

// The aligner and mutant 92's copy (made by run.sh), on the same inputs from
// the same zero start, as in the sign-off mutant analysis. The mutant clocks
// the partial products of u_dq_cos in every cycle, so only out_e_q can
// differ. Both copies give the same out_valid and every other output in
// every cycle, and the same out_e_q whenever out_valid is 1. The ALWAYS task
// also claims out_e_q equal behind a low out_valid, which the loads in
// reset break, and must fail.
module align_92 (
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

  logic               rtl_valid;
  logic signed [23:0] rtl_e_i;
  logic signed [23:0] rtl_e_q;
  logic signed [16:0] rtl_q_i;
  logic signed [16:0] rtl_q_q;
  logic        [30:0] rtl_m2;
  logic               mutant_valid;
  logic signed [23:0] mutant_e_i;
  logic signed [23:0] mutant_e_q;
  logic signed [16:0] mutant_q_i;
  logic signed [16:0] mutant_q_q;
  logic        [30:0] mutant_m2;

  diff_align u_rtl (
    .clk, .scan_en (1'b0), .in_reset, .rst_n, .clear, .fire, .mark, .mu, .cos_value, .sin_value, .q_i, .q_q, .m2,
    .x_prev_i, .x_base_i, .x_next_i, .x_next2_i, .x_prev_q, .x_base_q, .x_next_q, .x_next2_q,
    .out_valid (rtl_valid), .out_e_i (rtl_e_i), .out_e_q (rtl_e_q), .out_q_i (rtl_q_i), .out_q_q (rtl_q_q),
    .out_m2 (rtl_m2)
  );

  diff_align_m92 u_mutant (
    .clk, .scan_en (1'b0), .in_reset, .rst_n, .clear, .fire, .mark, .mu, .cos_value, .sin_value, .q_i, .q_q, .m2,
    .x_prev_i, .x_base_i, .x_next_i, .x_next2_i, .x_prev_q, .x_base_q, .x_next_q, .x_next2_q,
    .out_valid (mutant_valid), .out_e_i (mutant_e_i), .out_e_q (mutant_e_q), .out_q_i (mutant_q_i),
    .out_q_q (mutant_q_q), .out_m2 (mutant_m2)
  );

  // Induction helpers: equal valid bits, and the stages behind u_dq_cos
  // equal while they carry a decision
  logic [6:1] rtl_stages;
  logic [6:1] mutant_stages;

  for (genvar k = 1; k <= 6; k++) begin : g_valid
    assign rtl_stages[k]    = u_rtl.valid[k];
    assign mutant_stages[k] = u_mutant.valid[k];
  end

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
    assert (rtl_stages == mutant_stages);
    assert (rtl_e_i == mutant_e_i && rtl_q_i == mutant_q_i && rtl_q_q == mutant_q_q && rtl_m2 == mutant_m2);
    if (rtl_stages[4]) begin
      assert (u_rtl.u_dq_cos.part_low == u_mutant.u_dq_cos.part_low);
      assert (u_rtl.u_dq_cos.part_high == u_mutant.u_dq_cos.part_high);
    end
    if (rtl_stages[5]) assert (u_rtl.dq_cos == u_mutant.dq_cos);
`ifdef ALWAYS
    assert (rtl_e_q == mutant_e_q);
`else
    if (rtl_valid) assert (rtl_e_q == mutant_e_q);
`endif
  end
endmodule
