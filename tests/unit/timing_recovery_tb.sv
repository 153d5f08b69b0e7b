// ============================================================================
// timing_recovery_tb.sv : timing loop and interpolants against the formulas
// ============================================================================

`timescale 1ns/1ps

module timing_recovery_tb;

  localparam real    PI             = 3.14159265358979323846;
  localparam int     SEGMENTS       = 36;
  localparam int     SEGMENT_LENGTH = 4000;
  localparam longint ONE            = 64'd16777216;
  localparam longint STEP_MIN       = 64'd8388608;
  localparam longint STEP_MAX       = 64'd41943040;

  typedef struct {
    int     cycle;
    longint v;
  } loop_entry_t;

  typedef struct {
    longint y_i;
    longint y_q;
    longint mu;
    longint base;
  } symbol_t;

  logic               clk;
  logic               rst_n;
  logic               clear;
  logic               in_valid;
  logic        [15:0] in_index;
  logic signed [23:0] in_i;
  logic signed [23:0] in_q;
  logic        [26:0] step_nominal;
  logic        [4:0]  gain_kp;
  logic        [4:0]  gain_ki;
  logic               sym_valid;
  logic signed [15:0] sym_i;
  logic signed [15:0] sym_q;
  logic        [9:0]  sym_mu;
  logic        [15:0] sym_base;

  int                 cycle;
  int                 errors;
  int                 symbols;
  int                 mids;
  int                 double_strobes;
  int                 mid_then_symbol;
  int                 clamped;
  int                 integrator_saturated;

  // Reference state
  longint             offset;
  bit                 next_type;
  longint             window_i [3];
  longint             window_q [3];
  longint             last_i;
  longint             last_q;
  longint             mid_i;
  longint             mid_q;
  longint             integrator;
  loop_entry_t        loop_log [$];
  symbol_t            expected [int];

  initial begin
    clk = 1'b0;
    forever #6.6665 clk = !clk;
  end

  timing_recovery dut (
    .clk          (clk),
    .scan_en      (1'b0),
    .in_reset     (!rst_n),
    .rst_n        (rst_n),
    .clear        (clear),
    .in_valid     (in_valid),
    .in_index     (in_index),
    .in_i         (in_i),
    .in_q         (in_q),
    .step_nominal (step_nominal),
    .gain_kp      (gain_kp),
    .gain_ki      (gain_ki),
    .sym_valid    (sym_valid),
    .sym_i        (sym_i),
    .sym_q        (sym_q),
    .sym_mu       (sym_mu),
    .sym_base     (sym_base)
  );

  // Uniform draw in -1 .. 1
  function automatic real jitter();
    int draw;
    draw = $urandom_range(0, 2000);
    return (draw - 1000) / 1000.0;
  endfunction

  // ==========================================================================
  // Reference arithmetic
  // ==========================================================================

  function automatic longint saturate(input longint value, input int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    return (value > high) ? high : ((value < -high - 1) ? -high - 1 : value);
  endfunction

  function automatic longint interpolate(input longint xm1, input longint x0, input longint x1,
                                         input longint x2, input longint mu);
    longint v2;
    longint v1;
    longint a;
    v2 = x2 - x1 - x0 + xm1;
    v1 = -x2 + 3 * x1 - x0 - xm1;
    a  = ((v2 * mu) >>> 10) + v1;
    return saturate(x0 + ((a * mu) >>> 11), 16);
  endfunction

  function automatic longint loop_at(input int at);
    longint found;
    found = loop_log[0].v;
    foreach (loop_log[i]) begin
      if (loop_log[i].cycle <= at) begin
        found = loop_log[i].v;
      end
    end
    return found;
  endfunction

  // One interpolant, in time order, into the Gardner detector
  task automatic model_interpolant(input int c, input bit kind, input longint mu, input longint newest_i,
                                   input longint newest_q, input longint base);
    longint  y_i;
    longint  y_q;
    longint  error;
    longint  old_integrator;
    longint  v;
    symbol_t entry;
    y_i = interpolate(window_i[0], window_i[1], window_i[2], newest_i, mu);
    y_q = interpolate(window_q[0], window_q[1], window_q[2], newest_q, mu);
    if (kind) begin
      mid_i = y_i;
      mid_q = y_q;
      mids++;
    end else begin
      entry.y_i  = y_i;
      entry.y_q  = y_q;
      entry.mu   = mu;
      entry.base = base;
      expected[c + 3] = entry;
      error = (y_i - last_i) * mid_i + (y_q - last_q) * mid_q;
      old_integrator = integrator;
      integrator = saturate(integrator + (error >>> int'(gain_ki)), 32);
      if (integrator == 2147483647 || integrator == -2147483648) begin
        integrator_saturated++;
      end
      v = saturate((error >>> int'(gain_kp)) + old_integrator + (error >>> int'(gain_ki)), 32);
      loop_log.push_back('{cycle: c + 8, v: v});
      last_i = y_i;
      last_q = y_q;
      symbols++;
    end
  endtask

  // Sample n on the matched filter output in cycle c
  task automatic model_sample(input int c, input longint sample_i, input longint sample_q,
                              input longint n);
    longint newest_i;
    longint newest_q;
    longint step;
    longint offset_one;
    longint offset_two;
    bit     strobe0;
    bit     strobe1;
    longint base;

    while (loop_log.size() > 1 && loop_log[1].cycle <= c) begin
      void'(loop_log.pop_front());
    end

    newest_i = saturate(sample_i >>> 6, 16);
    newest_q = saturate(sample_q >>> 6, 16);
    base     = (n - 2) & 64'hFFFF;
    step     = longint'(step_nominal) - loop_at(c);
    if (step < STEP_MIN || step > STEP_MAX) begin
      clamped++;
    end
    step = (step < STEP_MIN) ? STEP_MIN : ((step > STEP_MAX) ? STEP_MAX : step);

    strobe0    = offset < ONE;
    offset_one = strobe0 ? offset + step : offset;
    strobe1    = strobe0 && (offset_one < ONE);
    offset_two = strobe1 ? offset_one + step : offset_one;
    if (strobe0) begin
      model_interpolant(c, next_type, (offset >> 14) & 1023, newest_i, newest_q, base);
    end
    if (strobe1) begin
      model_interpolant(c, !next_type, (offset_one >> 14) & 1023, newest_i, newest_q, base);
      double_strobes++;
      if (next_type) begin
        mid_then_symbol++;
      end
    end
    offset    = offset_two - ONE;
    next_type = next_type ^ strobe0 ^ strobe1;

    window_i = '{window_i[1], window_i[2], newest_i};
    window_q = '{window_q[1], window_q[2], newest_q};
  endtask

  task automatic model_clear(input int x);
    offset     = 0;
    next_type  = 1'b0;
    window_i   = '{0, 0, 0};
    window_q   = '{0, 0, 0};
    last_i     = 0;
    last_q     = 0;
    mid_i      = 0;
    mid_q      = 0;
    integrator = 0;
    loop_log.push_back('{cycle: x + 1, v: 0});
  endtask

  // ==========================================================================
  // Checks and cycle control
  // ==========================================================================

  task automatic check_outputs();
    symbol_t want;
    if (expected.exists(cycle)) begin
      want = expected[cycle];
      if (!sym_valid || longint'(sym_i) != want.y_i || longint'(sym_q) != want.y_q ||
          longint'(sym_mu) != want.mu || longint'(sym_base) != want.base) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR cycle %0d: symbol %0b (%0d,%0d) mu %0d base %0d, expected (%0d,%0d) mu %0d base %0d",
                   cycle, sym_valid, sym_i, sym_q, sym_mu, sym_base, want.y_i, want.y_q, want.mu,
                   want.base);
        end
      end
      expected.delete(cycle);
    end else if (sym_valid) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR cycle %0d: unexpected symbol", cycle);
      end
    end
  endtask

  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    check_outputs();
    in_valid = 1'b0;
  endtask

  task automatic present(input longint sample_i, input longint sample_q, inout longint n);
    in_valid = 1'b1;
    in_index = 16'(n);
    in_i     = 24'(sample_i);
    in_q     = 24'(sample_q);
    if (!clear) begin
      model_sample(cycle, sample_i, sample_q, n);
    end
    n = (n + 1) & 64'hFFFF;
  endtask

  task automatic clear_for(input int count, inout longint n);
    repeat (12) next_cycle();
    for (int i = 0; i < count; i++) begin
      next_cycle();
      clear = 1'b1;
      model_clear(cycle);
      // A sample during the clear is dropped
      if (i == 0) begin
        present(4000000, -4000000, n);
      end
    end
    next_cycle();
    clear = 1'b0;
  endtask

  // ==========================================================================
  // Stimulus: pulse-shaped QPSK at a chosen rate, with noise
  // ==========================================================================

  real symbol_re [8];
  real symbol_im [8];

  function automatic real pulse(input real x);
    return (x <= -1.0 || x >= 1.0) ? 0.0 : 0.5 * (1.0 + $cos(PI * x));
  endfunction

  // Waveform at time tau (in symbols), from the last few symbols
  task automatic waveform(input real tau, input real level, input real noise, output longint sample_i,
                          output longint sample_q);
    real sum_re;
    real sum_im;
    int  k;
    k      = int'($floor(tau));
    sum_re = 0.0;
    sum_im = 0.0;
    for (int j = k - 1; j <= k + 1; j++) begin
      sum_re += symbol_re[j & 7] * pulse(tau - j);
      sum_im += symbol_im[j & 7] * pulse(tau - j);
    end
    sum_re += noise * (jitter());
    sum_im += noise * (jitter());
    sample_i = saturate(longint'(level * sum_re), 24);
    sample_q = saturate(longint'(level * sum_im), 24);
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  initial begin
    longint n;
    longint sample_i;
    longint sample_q;
    real    samples_per_symbol;
    real    rate_error;
    real    tau;
    real    level;
    real    noise;
    int     density;
    int     symbol_index;

    errors          = 0;
    symbols         = 0;
    mids            = 0;
    double_strobes  = 0;
    mid_then_symbol = 0;
    clamped         = 0;
    integrator_saturated = 0;
    cycle           = 0;
    void'($urandom(32'h5eed_0004));

    rst_n        = 1'b0;
    clear        = 1'b0;
    in_valid     = 1'b0;
    in_index     = '0;
    in_i         = '0;
    in_q         = '0;
    step_nominal = 27'h1000000;
    gain_kp      = 5'd10;
    gain_ki      = 5'd18;
    n            = longint'($urandom_range(0, 65535));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    model_clear(cycle);

    for (int segment = 0; segment < SEGMENTS; segment++) begin
      // Rate: 2, 3 and 4 samples per symbol, near and below 2, and steps
      // outside the clamp
      case (segment % 6)
        0:       samples_per_symbol = 2.0;
        1:       samples_per_symbol = 3.0;
        2:       samples_per_symbol = 4.0;
        3:       samples_per_symbol = 1.9 + 0.0002 * $urandom_range(0, 1000);
        4:       samples_per_symbol = 2.0 + 0.003 * $urandom_range(0, 1000);
        default: samples_per_symbol = ($urandom_range(0, 1) == 1) ? 0.3 : 6.0;
      endcase
      rate_error   = 1.0 + 0.01 * jitter();
      step_nominal = 27'(longint'(samples_per_symbol * 8388608.0));
      if (segment % 6 == 5) begin
        step_nominal = ($urandom_range(0, 1) == 1) ? 27'd100 : 27'h7FFFFFF;
      end
      if (segment % 9 == 8) begin
        gain_kp = 5'($urandom_range(0, 31));
        gain_ki = 5'($urandom_range(0, 31));
      end else if (segment % 9 == 4) begin
        gain_kp = 5'($urandom_range(0, 3));
        gain_ki = 5'($urandom_range(0, 2));
      end else begin
        gain_kp = 5'($urandom_range(7, 12));
        gain_ki = 5'($urandom_range(14, 22));
      end
      level   = real'($urandom_range(200000, 3000000));
      noise   = 0.001 * $urandom_range(0, 100);
      density = $urandom_range(1, 3);
      clear_for($urandom_range(1, 3), n);

      tau          = 0.1 * $urandom_range(0, 9);
      symbol_index = 0;
      for (int i = 0; i < 8; i++) begin
        symbol_re[i] = ($urandom_range(0, 1) == 1) ? 0.7071 : -0.7071;
        symbol_im[i] = ($urandom_range(0, 1) == 1) ? 0.7071 : -0.7071;
      end

      for (int i = 0; i < SEGMENT_LENGTH; i++) begin
        next_cycle();
        if (i < SEGMENT_LENGTH - 20 && $urandom_range(1, density) == 1) begin
          // Noise alone, with the loop filter into saturation, in one segment of nine
          if ($urandom_range(0, 99) == 0 || segment % 9 == 4) begin
            sample_i = longint'($urandom) - 64'sd2147483648;
            sample_q = longint'($urandom) - 64'sd2147483648;
            sample_i = sample_i >>> 8;
            sample_q = sample_q >>> 8;
          end else begin
            waveform(tau, level, noise, sample_i, sample_q);
          end
          present(sample_i, sample_q, n);
          tau += rate_error / samples_per_symbol;
          while (int'($floor(tau)) > symbol_index) begin
            symbol_index++;
            symbol_re[(symbol_index + 1) & 7] = ($urandom_range(0, 1) == 1) ? 0.7071 : -0.7071;
            symbol_im[(symbol_index + 1) & 7] = ($urandom_range(0, 1) == 1) ? 0.7071 : -0.7071;
          end
        end
      end
    end
    repeat (20) next_cycle();

    $display("timing_recovery_tb: %0d symbols and %0d mid-points checked, %0d samples with two strobes (%0d mid before symbol), %0d clamped steps, %0d saturated integrators, %0d errors",
             symbols, mids, double_strobes, mid_then_symbol, clamped, integrator_saturated, errors);
    if (expected.num() != 0) begin
      errors++;
      $display("ERROR %0d symbols never left", expected.num());
    end
    if (errors != 0 || double_strobes == 0 || mid_then_symbol == 0 || clamped == 0 ||
        integrator_saturated == 0) begin
      $fatal(1, "timing_recovery_tb failed");
    end
    $finish;
  end

endmodule
