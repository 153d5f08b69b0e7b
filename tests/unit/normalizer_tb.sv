// ============================================================================
// normalizer_tb.sv : normalizer against exact division, edge cases
// ============================================================================

`timescale 1ns/1ps

module normalizer_tb;

  localparam int RANDOM_CASES = 3000;

  logic               clk;
  logic               rst_n;
  logic               start;
  logic signed [60:0] corr_i;
  logic signed [60:0] corr_q;
  logic        [50:0] power;
  logic               result_valid;
  logic signed [19:0] result_i;
  logic signed [19:0] result_q;
  logic               zero_power;
  int                 errors = 0;
  int                 cases = 0;
  int                 worst_latency = 0;

  initial begin
    clk = 1'b0;
    forever #6.6665 clk = !clk;
  end

  normalizer dut (
    .clk          (clk),
    .scan_en      (1'b0),
    .in_reset     (!rst_n),
    .rst_n        (rst_n),
    .start        (start),
    .corr_i       (corr_i),
    .corr_q       (corr_q),
    .power        (power),
    .result_valid (result_valid),
    .result_i     (result_i),
    .result_q     (result_q),
    .zero_power   (zero_power)
  );

  // Exact reference: sign(X) * min(floor(|X| * 2^13 / P), 524287)
  function automatic logic signed [19:0] expected(logic signed [60:0] x, logic [50:0] p);
    logic [127:0] magnitude;
    logic [127:0] quotient;
    if (p == '0) begin
      return 20'sd524287;
    end
    magnitude = x < 0 ? 128'(-x) : 128'(x);
    quotient  = (magnitude << 13) / 128'(p);
    if (quotient > 128'd524287) begin
      quotient = 128'd524287;
    end
    return x < 0 ? -20'(quotient) : 20'(quotient);
  endfunction

  function automatic logic signed [60:0] random_sum();
    logic [63:0] r;
    int          width;
    r     = {$urandom, $urandom};
    width = $urandom_range(61, 1);
    r     = r >> (64 - width);
    if ($urandom_range(1, 0) == 1) begin
      return -61'(r);
    end
    return 61'(r);
  endfunction

  function automatic logic [50:0] random_power();
    logic [63:0] r;
    int          width;
    r     = {$urandom, $urandom};
    width = $urandom_range(51, 1);
    return 51'(r >> (64 - width));
  endfunction

  task automatic run_case(logic signed [60:0] x_i, logic signed [60:0] x_q, logic [50:0] p);
    int latency;
    @(negedge clk);
    corr_i = x_i;
    corr_q = x_q;
    power  = p;
    start  = 1'b1;
    @(negedge clk);
    start   = 1'b0;
    latency = 1;
    while (!result_valid && latency < 70) begin
      @(negedge clk);
      latency++;
    end
    cases++;
    if (latency > worst_latency) begin
      worst_latency = latency;
    end
    if (!result_valid || latency > 64) begin
      $display("FAIL latency %0d for X = %0d, %0d, P = %0d", latency, x_i, x_q, p);
      errors++;
    end else if (result_i != expected(x_i, p) || result_q != expected(x_q, p)
                 || zero_power != (p == '0)) begin
      $display("FAIL X = %0d, %0d, P = %0d: got %0d, %0d, zero %0b, expected %0d, %0d",
               x_i, x_q, p, result_i, result_q, zero_power, expected(x_i, p), expected(x_q, p));
      errors++;
    end
    // Hold the sums as the correlator does, then change them
    corr_i = 'x;
    corr_q = 'x;
    power  = 'x;
  endtask

  initial begin
    rst_n = 1'b0;
    start = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Edge cases
    run_case(61'sd0, 61'sd0, 51'd0);
    run_case(61'sd12345, -61'sd12345, 51'd0);
    run_case(61'sd1, -61'sd1, 51'd1);
    run_case(61'sd63, -61'sd64, 51'd1);
    run_case(61'sd64, -61'sd63, 51'd1);
    run_case({1'b0, {60{1'b1}}}, {1'b1, 60'd0}, 51'h7_FFFF_FFFF_FFFF);
    run_case({1'b0, {60{1'b1}}}, {1'b1, 60'd0}, 51'd1);
    run_case(61'sd0, -61'sd1, 51'h7_FFFF_FFFF_FFFF);
    run_case(61'sd524287 * 61'sd1000, -61'sd524287 * 61'sd1000, 51'd8192000);
    run_case(61'sd524288 * 61'sd1000, -61'sd524288 * 61'sd1000, 51'd8192000);
    run_case(61'sd524287 * 61'sd1000 + 61'sd1, -61'sd524287 * 61'sd1000 - 61'sd1, 51'd8192000);

    // Random sums and powers, with ratios near the saturation point
    for (int k = 0; k < RANDOM_CASES; k++) begin
      logic [50:0] p;
      p = random_power();
      if (k % 4 == 0 && p != '0) begin
        run_case(61'(p) * 61'sd64 - 61'sd1, -(61'(p) * 61'sd64), p);
      end else begin
        run_case(random_sum(), random_sum(), p);
      end
    end

    $display("normalizer_tb: %0d cases, result %0d cycles after start, %0d errors", cases,
             worst_latency, errors);
    if (errors != 0) begin
      $fatal(1, "normalizer_tb failed");
    end
    $finish;
  end

endmodule
