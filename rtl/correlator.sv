// ============================================================================
// correlator.sv : complex correlation and sum-power integration
// ============================================================================

module correlator (
  input  logic               clk,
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

  // Products of e and conj(q), valid in y + 8
  mult_2stage #(.A_WIDTH(24), .B_WIDTH(17)) u_ei_qi (
    .clk (clk),
    .a   (e_i),
    .b   (q_i),
    .p   (ei_qi)
  );

  mult_2stage #(.A_WIDTH(24), .B_WIDTH(17)) u_eq_qq (
    .clk (clk),
    .a   (e_q),
    .b   (q_q),
    .p   (eq_qq)
  );

  mult_2stage #(.A_WIDTH(24), .B_WIDTH(17)) u_eq_qi (
    .clk (clk),
    .a   (e_q),
    .b   (q_i),
    .p   (eq_qi)
  );

  mult_2stage #(.A_WIDTH(24), .B_WIDTH(17)) u_ei_qq (
    .clk (clk),
    .a   (e_i),
    .b   (q_q),
    .p   (ei_qq)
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

  always_ff @(posedge clk) begin
    m2_product <= m2;
    m2_sum     <= m2_product;
  end

  // Accumulation at the end of y + 8
  assign next_i     = corr_i + 61'(ei_qi) + 61'(eq_qq);
  assign next_q     = corr_q + 61'(eq_qi) - 61'(ei_qq);
  assign next_power = power + 51'(m2_sum);
  assign next_count = count + 21'd1;
  assign last_count = (21'd1 << int_len) - 21'd1;
  assign done       = count == last_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_i <= '0;
      corr_q <= '0;
      power  <= '0;
      count  <= '0;
    end else if (clear || (sum_valid && done)) begin
      corr_i <= '0;
      corr_q <= '0;
      power  <= '0;
      count  <= '0;
    end else if (sum_valid) begin
      corr_i <= next_i;
      corr_q <= next_q;
      power  <= next_power;
      count  <= next_count;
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

  always_ff @(posedge clk) begin
    if (sum_valid && done && !clear) begin
      result_i     <= next_i;
      result_q     <= next_q;
      result_power <= next_power;
    end
  end

endmodule
