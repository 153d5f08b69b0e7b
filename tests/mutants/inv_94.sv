// ============================================================================
// inv_94.sv : correlator and normalizer invariant behind mutant 94
// ============================================================================

// Correlator and normalizer as wired in trk_core, every input free except
// int_len, which the register file holds to 10 .. 20.
//
// The mutant differs from the RTL only in a load of result_i, result_q and
// result_power in a cycle with sum_valid, done and clear. 'stale' is set by
// such a load and cleared by the next load that both designs make. The
// property is that the normalizer reads none of the three registers while
// 'stale' is set, so the mutant changes no output.
module inv_94 (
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
  logic               sums_valid;
  logic signed [60:0] sums_i;
  logic signed [60:0] sums_q;
  logic        [50:0] sums_power;
  logic               error_valid;
  logic signed [19:0] error_i;
  logic signed [19:0] error_q;
  logic               result_held;
  logic               zero_power;
  logic               active;
  logic               in_reset;

  // Domain state for the clock gates, as in trk_core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) active <= 1'b0;
    else active <= 1'b1;
  end

  assign in_reset = !active;

  correlator u_corr (.clk, .scan_en (1'b0), .in_reset, .rst_n, .clear, .int_len, .in_valid, .e_i, .e_q, .q_i,
    .q_q, .m2, .result_valid (sums_valid), .result_i (sums_i), .result_q (sums_q), .result_power (sums_power));

  normalizer u_norm (.clk, .scan_en (1'b0), .in_reset, .rst_n, .start (sums_valid), .corr_i (sums_i),
    .corr_q (sums_q), .power (sums_power), .result_valid (error_valid), .result_i (error_i), .result_q (error_q),
    .result_held (result_held), .zero_power (zero_power));

  logic load_both;
  logic load_mutant_only;
  logic reads;
  logic stale;

  assign load_both        = u_corr.sum_valid && u_corr.done && !clear;
  assign load_mutant_only = u_corr.sum_valid && u_corr.done && clear;
  assign reads            = (u_norm.phase == 3'd0 && sums_valid) || u_norm.phase == 3'd1 || u_norm.phase == 3'd2
                            || u_norm.phase == 3'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) stale <= 1'b0;
    else if (load_mutant_only) stale <= 1'b1;
    else if (load_both) stale <= 1'b0;
  end

`ifdef CLOCK_ALTERNATION
  clock_alternation u_clock_alternation (.clk);
`endif

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
`ifdef INT_LEN_WIDE
    assume (int_len <= 5'd20);
`else
    assume (int_len >= 5'd10 && int_len <= 5'd20);
`endif
    if (!started) assume (!rst_n);
    if (started) assert (!(stale && reads));
  end
endmodule
