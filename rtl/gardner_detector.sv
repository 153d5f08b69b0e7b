// ============================================================================
// gardner_detector.sv : Gardner timing error and PI loop filter
// ============================================================================

module gardner_detector (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               in_reset,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               symbol_valid,
  input  logic signed [15:0] symbol_i,
  input  logic signed [15:0] symbol_q,
  input  logic               mid_valid,
  input  logic signed [15:0] mid_i,
  input  logic signed [15:0] mid_q,
  input  logic               mid_first,
  input  logic        [4:0]  gain_kp,
  input  logic        [4:0]  gain_ki,
  output logic signed [31:0] loop_output
);

  localparam logic signed [35:0] LIMIT_MAX = 36'sh07FFFFFFF;
  localparam logic signed [35:0] LIMIT_MIN = -36'sh080000000;

  logic signed [15:0] last_i;
  logic signed [15:0] last_q;
  logic signed [15:0] stored_mid_i;
  logic signed [15:0] stored_mid_q;
  logic signed [15:0] used_mid_i;
  logic signed [15:0] used_mid_q;
  logic signed [16:0] diff_i;
  logic signed [16:0] diff_q;
  logic signed [15:0] factor_i;
  logic signed [15:0] factor_q;
  logic signed [32:0] product_i;
  logic signed [32:0] product_q;
  logic signed [33:0] error;
  logic signed [31:0] integrator;
  logic signed [33:0] error_kp;
  logic signed [33:0] error_ki;
  logic signed [35:0] integrator_sum;
  logic signed [35:0] output_sum;
  logic        [3:0]  valid_pipe;
  logic               symbol_clock_enable;
  logic               symbol_clk;
  logic               mid_clock_enable;
  logic               mid_clk;
  logic               error_clock_enable;
  logic               error_clk;
  logic               filter_clock_enable;
  logic               filter_clk;

  // Symbol and mid-point history
  assign used_mid_i = (mid_valid && mid_first) ? mid_i : stored_mid_i;
  assign used_mid_q = (mid_valid && mid_first) ? mid_q : stored_mid_q;

  // Symbol and mid-point clocks
  // The history registers keep their own conditions, because the gates also
  // open in the first cycle after reset. The difference and factor registers
  // are read only behind a symbol, so they load with the symbols alone.
  assign symbol_clock_enable = symbol_valid | clear | in_reset;
  assign mid_clock_enable    = mid_valid | clear | in_reset;

  clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (symbol_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (symbol_clk)
  );

  clock_gate u_mid_gate (
    .clk         (clk),
    .enable      (mid_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (mid_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_i <= '0;
      last_q <= '0;
    end else if (clear) begin
      last_i <= '0;
      last_q <= '0;
    end else if (symbol_valid) begin
      last_i <= symbol_i;
      last_q <= symbol_q;
    end
  end

  always_ff @(posedge mid_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_mid_i <= '0;
      stored_mid_q <= '0;
    end else if (clear) begin
      stored_mid_i <= '0;
      stored_mid_q <= '0;
    end else if (mid_valid) begin
      stored_mid_i <= mid_i;
      stored_mid_q <= mid_q;
    end
  end

  // Difference and mid-point
  always_ff @(posedge symbol_clk) begin
    diff_i   <= 17'(symbol_i) - 17'(last_i);
    diff_q   <= 17'(symbol_q) - 17'(last_q);
    factor_i <= used_mid_i;
    factor_q <= used_mid_q;
  end

  // Products
  mult_2stage #(.A_WIDTH(17), .B_WIDTH(16)) u_product_i (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_reset  (in_reset),
    .part_load (valid_pipe[0]),
    .sum_load  (valid_pipe[1]),
    .a         (diff_i),
    .b         (factor_i),
    .p         (product_i)
  );

  mult_2stage #(.A_WIDTH(17), .B_WIDTH(16)) u_product_q (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_reset  (in_reset),
    .part_load (valid_pipe[0]),
    .sum_load  (valid_pipe[1]),
    .a         (diff_q),
    .b         (factor_q),
    .p         (product_q)
  );

  // Error
  assign error_clock_enable = valid_pipe[2] | in_reset;

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error <= 34'(product_i) + 34'(product_q);
  end

  // Valid bits of the four stages above
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else if (clear) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], symbol_valid};
    end
  end

  // Proportional-integral filter
  assign error_kp       = error >>> gain_kp;
  assign error_ki       = error >>> gain_ki;
  assign integrator_sum = 36'(integrator) + 36'(error_ki);
  assign output_sum     = 36'(error_kp) + 36'(integrator) + 36'(error_ki);

  assign filter_clock_enable = valid_pipe[3] | clear | in_reset;

  clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (filter_clock_enable),
    .scan_enable (scan_en),
    .clk_gated   (filter_clk)
  );

  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator  <= '0;
      loop_output <= '0;
    end else if (clear) begin
      integrator  <= '0;
      loop_output <= '0;
    end else if (valid_pipe[3]) begin
      integrator  <= saturate32(integrator_sum);
      loop_output <= saturate32(output_sum);
    end
  end

  function automatic logic signed [31:0] saturate32(input logic signed [35:0] value);
    if (value > LIMIT_MAX) begin
      return LIMIT_MAX[31:0];
    end else if (value < LIMIT_MIN) begin
      return LIMIT_MIN[31:0];
    end else begin
      return value[31:0];
    end
  endfunction

endmodule
