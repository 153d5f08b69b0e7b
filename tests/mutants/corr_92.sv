// ============================================================================
// corr_92.sv : correlator takes e_q into no sum or result behind a low valid
// ============================================================================

// One correlator with every input free. align_92.sby shows that mutant 92
// changes only e_q, and only in cycles with in_valid low. Each flag below
// is set while its register may hold a value that differs from the RTL's:
// it shadows the register on the register's own gated clock and takes the
// flag of what the register loads. e_q reaches only the partial products of
// u_eq_qq and u_eq_qi, these reach only their sum stages, and those reach
// only the sums and the frozen results, through next_i and next_q. No
// control register reads any of them. The property is that neither the
// sums nor the results are ever flagged, so the normalizer and the stream
// behind them see the same values. The LEAK task flags e_q in every cycle
// and must fail.
module corr_92 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic        [4:0]  int_len,
  input  logic               in_valid,
  input  logic signed [23:0] e_i,
  input  logic signed [23:0] e_q,
  input  logic signed [16:0] q_i,
  input  logic signed [16:0] q_q,
  input  logic        [30:0] m2
);
  logic active;
  logic in_reset;

  // Domain state for the clock gates, as in trk_core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) active <= 1'b0;
    else active <= 1'b1;
  end

  assign in_reset = !active;

  correlator u_corr (
    .clk, .scan_en (1'b0), .in_reset, .rst_n, .clear, .int_len, .in_valid, .e_i, .e_q, .q_i, .q_q, .m2,
    .result_valid (), .result_i (), .result_q (), .result_power ()
  );

  // e_q may differ
  logic e_q_flag;
`ifdef LEAK
  assign e_q_flag = 1'b1;
`else
  assign e_q_flag = !in_valid;
`endif

  // Flags of the registers that e_q reaches, zero at the start as the
  // registers themselves are
  logic qq_part_flag = 1'b0;
  logic qi_part_flag = 1'b0;
  logic qq_sum_flag = 1'b0;
  logic qi_sum_flag = 1'b0;
  logic sums_flag = 1'b0;
  logic result_flag = 1'b0;

  always_ff @(posedge u_corr.u_eq_qq.part_clk) qq_part_flag <= e_q_flag;
  always_ff @(posedge u_corr.u_eq_qi.part_clk) qi_part_flag <= e_q_flag;
  always_ff @(posedge u_corr.u_eq_qq.sum_clk) qq_sum_flag <= qq_part_flag;
  always_ff @(posedge u_corr.u_eq_qi.sum_clk) qi_sum_flag <= qi_part_flag;

  // The sums load next_i and next_q on a summed product, else zero
  always_ff @(posedge u_corr.sums_clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_flag <= 1'b0;
    end else if (u_corr.sum_valid && !u_corr.done && !clear) begin
      sums_flag <= sums_flag || qq_sum_flag || qi_sum_flag;
    end else begin
      sums_flag <= 1'b0;
    end
  end

  always_ff @(posedge u_corr.result_clk) begin
    if (u_corr.sum_valid && u_corr.done && !clear) begin
      result_flag <= sums_flag || qq_sum_flag || qi_sum_flag;
    end
  end

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    assume (int_len >= 5'd10 && int_len <= 5'd20);
    if (!started) assume (!rst_n);
    assert (!sums_flag && !result_flag);
  end
endmodule
