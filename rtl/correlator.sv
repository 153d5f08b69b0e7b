// ============================================================================
// correlator.sv : complex correlation and sum-power integration
// ============================================================================

module correlator (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               in_reset,
  input  logic               rst_n,
  input  logic               clear,
  input  logic        [4:0]  int_len,
  input  logic               in_valid,
  input  logic signed [23:0] e_i,
  input  logic signed [23:0] e_q,
  input  logic signed [16:0] q_i,
  input  logic signed [16:0] q_q,
  input  logic        [30:0] m2,
  output logic               result_valid,
  output logic signed [60:0] result_i,
  output logic signed [60:0] result_q,
  output logic        [50:0] result_power
);

  logic               product_valid;
  logic               sum_valid;
  logic        [30:0] m2_product;
  logic        [30:0] m2_sum;
  logic signed [40:0] ei_qi;
  logic signed [40:0] eq_qq;
  logic signed [40:0] eq_qi;
  logic signed [40:0] ei_qq;
  logic signed [60:0] corr_i;
  logic signed [60:0] corr_q;
  logic        [50:0] power;
  logic        [20:0] count;
  logic signed [60:0] next_i;
  logic signed [60:0] next_q;
  logic        [50:0] next_power;
  logic        [20:0] next_count;
  logic        [20:0] last_count;
  logic               done;
  logic               m2_product_clock_enable;
  logic               m2_product_clk;
  logic               m2_sum_clock_enable;
  logic               m2_sum_clk;
  logic               sums_clock_enable;
  logic               sums_clk;
  logic               may_end;
  logic               result_clock_enable;
  logic               result_clk;

  // Products of e and conj(q), valid in y + 8
  mult_2stage #(.A_WIDTH(24), .B_WIDTH(17)) u_ei_qi (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_reset  (in_reset),
    .part_load (in_valid),
    .sum_load  (product_valid),
    .a         (e_i),
    .b         (q_i),
    .p         (ei_qi)
  );

  mult_2stage #(.A_WIDTH(24), .B_WIDTH(17)) u_eq_qq (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_reset  (in_reset),
    .part_load (in_valid),
    .sum_load  (product_valid),
    .a         (e_q),
    .b         (q_q),
    .p         (eq_qq)
  );

  mult_2stage #(.A_WIDTH(24), .B_WIDTH(17)) u_eq_qi (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_reset  (in_reset),
    .part_load (in_valid),
    .sum_load  (product_valid),
    .a         (e_q),
    .b         (q_i),
    .p         (eq_qi)
  );

  mult_2stage #(.A_WIDTH(24), .B_WIDTH(17)) u_ei_qq (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_reset  (in_reset),
    .part_load (in_valid),
    .sum_load  (product_valid),
    .a         (e_i),
    .b         (q_q),
    .p         (ei_qq)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      product_valid <= in_valid && !clear;
      sum_valid     <= product_valid && !clear;
    end
  end

  // Power terms beside the products
  assign m2_product_clock_enable = in_valid || in_reset;
  assign m2_sum_clock_enable     = product_valid || in_reset;

  clock_gate u_m2_product_gate (
    .clk         (clk),
    .enable      (m2_product_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (m2_product_clk)
  );

  clock_gate u_m2_sum_gate (
    .clk         (clk),
    .enable      (m2_sum_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (m2_sum_clk)
  );

  always_ff @(posedge m2_product_clk) begin
    m2_product <= m2;
  end

  always_ff @(posedge m2_sum_clk) begin
    m2_sum <= m2_product;
  end

  // Accumulation at the end of y + 8
  assign next_i     = corr_i + 61'(ei_qi) + 61'(eq_qq);
  assign next_q     = corr_q + 61'(eq_qi) - 61'(ei_qq);
  assign next_power = power + 51'(m2_sum);
  assign next_count = count + 21'd1;
  assign last_count = (21'd1 << int_len) - 21'd1;
  assign done       = count == last_count;

  // Sums clock, open for a clear as well as for a summed product
  assign sums_clock_enable = clear || sum_valid || in_reset;

  clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (sums_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (sums_clk)
  );

  // The gate opens without a clear or a sum only in the first cycle after
  // reset, where the sums are still zero, so loading zero there holds them.
  always_ff @(posedge sums_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_i <= '0;
      corr_q <= '0;
      power  <= '0;
      count  <= '0;
    end else if (sum_valid && !done && !clear) begin
      corr_i <= next_i;
      corr_q <= next_q;
      power  <= next_power;
      count  <= next_count;
    end else begin
      corr_i <= '0;
      corr_q <= '0;
      power  <= '0;
      count  <= '0;
    end
  end

  // Frozen sums for the normalizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= sum_valid && done && !clear;
    end
  end

  // Result clock
  // Every integration ends with the low INT_LEN_MIN bits of the count at ones,
  // which the gate takes instead of the full compare. Shorter integrations,
  // which the register file never sets, open it on every sum.
  assign may_end             = &count[trk_pkg::INT_LEN_MIN-1:0] || int_len < 5'(trk_pkg::INT_LEN_MIN);
  assign result_clock_enable = (sum_valid && may_end) || in_reset;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (sum_valid && done && !clear) begin
      result_i     <= next_i;
      result_q     <= next_q;
      result_power <= next_power;
    end
  end

endmodule
