// ============================================================================
// corr_flags.sv : correlator takes aligned samples only behind a valid
// ============================================================================

// One correlator with every input free. align_flags.sby shows that the
// aligned samples of the two designs are equal whenever in_valid is 1, so
// all five are flagged in every other cycle. Each flag below is set while
// its register may hold a value that differs between the designs: it
// shadows the register on the register's own gated clock and takes the flag
// of what the register loads. No control register reads a data register.
// The property is that neither the sums nor the results are ever flagged,
// so the normalizer and the stream behind them see the same values. The
// LEAK task flags the samples in every cycle and must fail.
module corr_flags (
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

  // Samples may differ
  logic sample_flag;
`ifdef LEAK
  assign sample_flag = 1'b1;
`else
  assign sample_flag = !in_valid;
`endif

  // Flags, zero at the start as the registers are
  logic [3:0] part_flag = '0;
  logic [3:0] product_flag = '0;
  logic       m2_product_flag = 1'b0;
  logic       m2_sum_flag = 1'b0;
  logic       sums_flag = 1'b0;
  logic       result_flag = 1'b0;

  // Products
  always_ff @(posedge u_corr.u_ei_qi.part_clk) part_flag[0] <= sample_flag;
  always_ff @(posedge u_corr.u_eq_qq.part_clk) part_flag[1] <= sample_flag;
  always_ff @(posedge u_corr.u_eq_qi.part_clk) part_flag[2] <= sample_flag;
  always_ff @(posedge u_corr.u_ei_qq.part_clk) part_flag[3] <= sample_flag;
  always_ff @(posedge u_corr.u_ei_qi.sum_clk) product_flag[0] <= part_flag[0];
  always_ff @(posedge u_corr.u_eq_qq.sum_clk) product_flag[1] <= part_flag[1];
  always_ff @(posedge u_corr.u_eq_qi.sum_clk) product_flag[2] <= part_flag[2];
  always_ff @(posedge u_corr.u_ei_qq.sum_clk) product_flag[3] <= part_flag[3];
  always_ff @(posedge u_corr.m2_product_clk) m2_product_flag <= sample_flag;
  always_ff @(posedge u_corr.m2_sum_clk) m2_sum_flag <= m2_product_flag;

  // The sums load next_i, next_q and next_power on a summed product, else
  // zero
  logic next_flag;
  assign next_flag = sums_flag || product_flag != '0 || m2_sum_flag;

  always_ff @(posedge u_corr.sums_clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_flag <= 1'b0;
    end else if (u_corr.sum_valid && !u_corr.done && !clear) begin
      sums_flag <= next_flag;
    end else begin
      sums_flag <= 1'b0;
    end
  end

  always_ff @(posedge u_corr.result_clk) begin
    if (u_corr.sum_valid && u_corr.done && !clear) begin
      result_flag <= next_flag;
    end
  end

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
    assert (!sums_flag && !result_flag);
  end
endmodule
