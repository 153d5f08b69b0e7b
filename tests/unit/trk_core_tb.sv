// ============================================================================
// trk_core_tb.sv : core smoke run with a known pointing error
// ============================================================================

`timescale 1ns/1ps

// The sum channel carries QPSK impulses at two samples per symbol through a
// three-tap triangle filter, and the difference channel is the sum channel
// divided by eight, leading it by the programmed skew. The error I is then
// close to 2^13 * 64 / 8, and the error Q close to zero. The first result
// comes while the loops settle and is not judged.
module trk_core_tb;

  localparam int TAPS      = trk_pkg::MF_TAPS;
  localparam int SYMBOLS   = 40000;
  localparam int AMPLITUDE = 362;
  localparam int EXPECTED  = 65536;

  logic                     clk;
  logic                     rst_n;
  logic                     in_valid;
  logic        [40:0]       in_word;
  logic                     cfg_enable;
  logic        [9:0]        cfg_skew;
  logic        [TAPS*12-1:0] cfg_coef;
  logic                     cfg_restart;
  logic        [39:0]       err_tdata;
  logic                     err_tvalid;
  logic                     status_filled;
  logic                     status_zero_power;
  logic                     status_offered;
  logic                     status_waiting;
  logic        [31:0]       samples;
  logic        [15:0]       overruns;
  logic        [15:0]       align_drops;
  logic signed [9:0]        symbol_i [SYMBOLS];
  logic signed [9:0]        symbol_q [SYMBOLS];
  int                       errors;
  int                       results;
  int                       good_results;
  int                       words;
  logic signed [19:0]       error_i;
  logic signed [19:0]       error_q;

  initial begin
    clk = 1'b0;
    forever #6.6665 clk = !clk;
  end

  trk_core dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (1'b0),
    .in_valid          (in_valid),
    .in_word           (in_word),
    .cfg_enable        (cfg_enable),
    .cfg_modulation    (2'd0),
    .cfg_skew          (cfg_skew),
    .cfg_int_len       (5'd10),
    .cfg_timing_step   (27'h1000000),
    .cfg_timing_kp     (5'd10),
    .cfg_timing_ki     (5'd18),
    .cfg_carrier_kp    (5'd8),
    .cfg_carrier_ki    (5'd14),
    .cfg_amp_init      (16'h2000),
    .cfg_amp_shift     (4'd6),
    .cfg_coef          (cfg_coef),
    .cfg_restart       (cfg_restart),
    .err_tdata         (err_tdata),
    .err_tvalid        (err_tvalid),
    .err_tready        (1'b1),
    .status_filled     (status_filled),
    .status_zero_power (status_zero_power),
    .status_offered    (status_offered),
    .status_waiting    (status_waiting),
    .samples           (samples),
    .overruns          (overruns),
    .align_drops       (align_drops),
    .probe_sym_valid   (),
    .probe_sym_base    (),
    .probe_dec_valid   (),
    .probe_dec_base    (),
    .probe_queue_valid (),
    .probe_queue_base  (),
    .probe_queue_cos   (),
    .probe_queue_sin   ()
  );

  // Sum sample n: a symbol impulse on even samples
  function automatic logic [19:0] sum_sample(int n);
    if (n % 2 != 0 || n / 2 >= SYMBOLS) begin
      return '0;
    end
    return {symbol_q[n/2], symbol_i[n/2]};
  endfunction

  function automatic logic [19:0] diff_sample(int n);
    logic [19:0] s;
    s = sum_sample(n);
    return {10'($signed(s[19:10]) >>> 3), 10'($signed(s[9:0]) >>> 3)};
  endfunction

  // Results, each judged after the loops have settled
  initial begin
    forever begin
      @(posedge clk);
      if (status_offered != err_tvalid || status_waiting) begin
        $display("FAIL status offered %0b waiting %0b", status_offered, status_waiting);
        errors++;
      end
      if (err_tvalid) begin
        error_i = err_tdata[19:0];
        error_q = err_tdata[39:20];
        results++;
        $display("result %0d: error I %0d, error Q %0d", results, error_i, error_q);
        if (int'(error_i) > EXPECTED * 19 / 20 && int'(error_i) < EXPECTED * 21 / 20
            && int'(error_q) > -EXPECTED / 50 && int'(error_q) < EXPECTED / 50) begin
          good_results++;
        end else if (results > 1) begin
          $display("FAIL result %0d is off", results);
          errors++;
        end
      end
    end
  end

  task automatic stream(int first, int last, int skew, int valid_percent);
    int n;
    n = first;
    while (n < last) begin
      @(negedge clk);
      in_valid = $urandom_range(99, 0) < valid_percent;
      if (in_valid) begin
        in_word = {1'b0, diff_sample(n + skew), sum_sample(n)};
        n++;
        words++;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  initial begin
    errors       = 0;
    results      = 0;
    good_results = 0;
    words        = 0;
    for (int k = 0; k < SYMBOLS; k++) begin
      symbol_i[k] = $urandom_range(1, 0) == 1 ? 10'(AMPLITUDE) : 10'(-AMPLITUDE);
      symbol_q[k] = $urandom_range(1, 0) == 1 ? 10'(AMPLITUDE) : 10'(-AMPLITUDE);
    end
    cfg_coef         = '0;
    cfg_coef[11:0]   = 12'd1024;
    cfg_coef[23:12]  = 12'd2047;
    cfg_coef[35:24]  = 12'd1024;
    cfg_enable       = 1'b0;
    cfg_skew         = '0;
    cfg_restart      = 1'b0;
    rst_n            = 1'b0;
    in_valid         = 1'b0;
    in_word          = '0;
    repeat (16) @(negedge clk);
    rst_n      = 1'b1;
    cfg_enable = 1'b1;

    // Results 1 to 5 at skew 0 and a sample every cycle
    stream(0, 2 * 5 * 1024 + 400, 0, 100);

    // Largest skew and gaps in the input: a restart, then six more results
    cfg_skew    = 10'd1000;
    cfg_restart = 1'b1;
    repeat (2) @(negedge clk);
    cfg_restart = 1'b0;
    stream(2 * 5 * 1024 + 400, 2 * 11 * 1024 + 1800, 1000, 70);
    repeat (100) @(negedge clk);

    $display("trk_core_tb: %0d results, %0d near the expected error, drops %0d, overruns %0d",
             results, good_results, align_drops, overruns);
    if (samples != 32'(words)) begin
      $display("FAIL samples %0d, expected %0d", samples, words);
      errors++;
    end
    if (!status_filled) begin
      $display("FAIL not filled at the end");
      errors++;
    end
    if (errors != 0 || results != 11 || good_results < 10 || overruns != 0 || status_zero_power) begin
      $fatal(1, "trk_core_tb failed");
    end
    $finish;
  end

endmodule
