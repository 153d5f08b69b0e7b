// ============================================================================
// rx_capture.sv : DDR lane capture, sample assembly and framing check
// ============================================================================

module rx_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic [19:0] rx_d,
  input  logic        rx_v,
  output logic        word_valid,
  output logic [39:0] word,
  output logic        framing_error
);

  // Capture registers, {rx_v, rx_d} on each edge
  // These 42 registers alone sit on the capture spine and stay off the scan
  // chains. Keep them free of reset and of any logic in front of the D pin.
  logic [20:0] capture_rise;
  logic [20:0] capture_fall;

  always_ff @(posedge clk) begin
    capture_rise <= {rx_v, rx_d};
  end

  always_ff @(negedge clk) begin
    capture_fall <= {rx_v, rx_d};
  end

  // Assembly, {diff_q, diff_i, sum_q, sum_i}
  always_ff @(posedge clk) begin
    word <= {capture_fall[19:10], capture_rise[19:10], capture_fall[9:0], capture_rise[9:0]};
  end

  // First whole cycle after the reset
  // In test mode the reset port releases the domain between any two edges,
  // so a word is taken only once both of its halves were sampled after the
  // release. In operation the reset synchroniser already ensures this.
  logic armed;
  logic usable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= 1'b1;
    end
  end

  assign usable = armed | ~scan_mode;

  // Valid and framing check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid    <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      word_valid    <= capture_rise[20] & capture_fall[20] & usable;
      framing_error <= (capture_rise[20] ^ capture_fall[20]) & usable;
    end
  end

endmodule
