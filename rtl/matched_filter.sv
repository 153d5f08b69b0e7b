// ============================================================================
// matched_filter.sv : four matched-filter FIRs and the sample index
// ============================================================================

module matched_filter (
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 in_reset,
  input  logic                                 rst_n,
  input  logic                                 clear,
  input  logic                                 in_valid,
  input  logic        [39:0]                   in_sample,
  input  logic        [trk_pkg::MF_TAPS*12-1:0] coef,
  output logic                                 out_valid,
  output logic        [15:0]                   out_index,
  output logic signed [23:0]                   sum_i,
  output logic signed [23:0]                   sum_q,
  output logic signed [23:0]                   diff_i,
  output logic signed [23:0]                   diff_q
);

  logic product_valid;
  logic total_valid;
  logic index_clock_enable;
  logic index_clk;

  // Channels
  fir_channel u_sum_i (
    .clk           (clk),
    .scan_en       (scan_en),
    .in_reset      (in_reset),
    .rst_n         (rst_n),
    .shift         (in_valid),
    .product_valid (product_valid),
    .total_valid   (total_valid),
    .sample        (in_sample[9:0]),
    .coef          (coef),
    .y             (sum_i)
  );

  fir_channel u_sum_q (
    .clk           (clk),
    .scan_en       (scan_en),
    .in_reset      (in_reset),
    .rst_n         (rst_n),
    .shift         (in_valid),
    .product_valid (product_valid),
    .total_valid   (total_valid),
    .sample        (in_sample[19:10]),
    .coef          (coef),
    .y             (sum_q)
  );

  fir_channel u_diff_i (
    .clk           (clk),
    .scan_en       (scan_en),
    .in_reset      (in_reset),
    .rst_n         (rst_n),
    .shift         (in_valid),
    .product_valid (product_valid),
    .total_valid   (total_valid),
    .sample        (in_sample[29:20]),
    .coef          (coef),
    .y             (diff_i)
  );

  fir_channel u_diff_q (
    .clk           (clk),
    .scan_en       (scan_en),
    .in_reset      (in_reset),
    .rst_n         (rst_n),
    .shift         (in_valid),
    .product_valid (product_valid),
    .total_valid   (total_valid),
    .sample        (in_sample[39:30]),
    .coef          (coef),
    .y             (diff_q)
  );

  // Valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      total_valid   <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      product_valid <= in_valid;
      total_valid   <= product_valid;
      out_valid     <= total_valid;
    end
  end

  // Sample index of the next output, held at zero through a clear
  assign index_clock_enable = out_valid | clear | in_reset;

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (index_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_index <= '0;
    end else if (clear) begin
      out_index <= '0;
    end else if (out_valid) begin
      out_index <= out_index + 16'd1;
    end
  end

endmodule
