// ============================================================================
// carrier_recovery_tb.sv : carrier loop, slicer and queue entries, with latency
// ============================================================================

`timescale 1ns/1ps

module carrier_recovery_tb;

  localparam real PI          = 3.14159265358979323846;
  localparam int  THRESHOLD_T [4] = '{13036, 27146, 37837, 43790};
  localparam int  SEGMENTS    = 40;
  localparam int  SEGMENT_LENGTH = 3000;

  // Value of a loop register from a given cycle on
  typedef struct {
    int     cycle;
    longint theta;
    longint frequency;
  } nco_entry_t;

  typedef struct {
    int     cycle;
    longint square;
  } square_entry_t;

  typedef struct {
    longint base;
    longint mu;
    longint cos_value;
    longint sin_value;
    longint q_i;
    longint q_q;
    longint m2;
  } entry_t;

  logic               clk;
  logic               rst_n;
  logic               clear;
  logic               sym_valid;
  logic signed [15:0] sym_i;
  logic signed [15:0] sym_q;
  logic        [9:0]  sym_mu;
  logic        [15:0] sym_base;
  logic        [1:0]  modulation;
  logic        [4:0]  gain_kp;
  logic        [4:0]  gain_ki;
  logic        [15:0] amp_init;
  logic        [3:0]  amp_shift;
  logic               dec_valid;
  logic        [15:0] dec_base;
  logic        [9:0]  dec_mu;
  logic signed [13:0] dec_cos;
  logic signed [13:0] dec_sin;
  logic signed [16:0] dec_q_i;
  logic signed [16:0] dec_q_q;
  logic        [30:0] dec_m2;
  logic               probe_dec_valid;
  logic        [15:0] probe_dec_base;

  int                 cycle;
  nco_entry_t         nco_log [$];
  square_entry_t      square_log [$];
  int                 last_clear;
  longint             clear_init;
  entry_t             expected_entry [int];
  longint             expected_probe [int];
  int                 errors;
  int                 entries;
  int                 ring_count [4];
  int                 saturated_frequency;

  initial begin
    clk = 1'b0;
    forever #6.6665 clk = !clk;
  end

  carrier_recovery dut (
    .clk             (clk),
    .scan_en         (1'b0),
    .in_reset        (!rst_n),
    .rst_n           (rst_n),
    .clear           (clear),
    .sym_valid       (sym_valid),
    .sym_i           (sym_i),
    .sym_q           (sym_q),
    .sym_mu          (sym_mu),
    .sym_base        (sym_base),
    .modulation      (modulation),
    .gain_kp         (gain_kp),
    .gain_ki         (gain_ki),
    .amp_init        (amp_init),
    .amp_shift       (amp_shift),
    .dec_valid       (dec_valid),
    .dec_base        (dec_base),
    .dec_mu          (dec_mu),
    .dec_cos         (dec_cos),
    .dec_sin         (dec_sin),
    .dec_q_i         (dec_q_i),
    .dec_q_q         (dec_q_q),
    .dec_m2          (dec_m2),
    .probe_dec_valid (probe_dec_valid),
    .probe_dec_base  (probe_dec_base)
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

  function automatic longint quarter(input int i);
    return longint'(int'(8191.0 * $sin(PI * i / 512.0)));
  endfunction

  function automatic longint table_sine(input int a);
    if (a <= 256) begin
      return quarter(a);
    end else if (a <= 512) begin
      return quarter(512 - a);
    end else if (a <= 768) begin
      return -quarter(a - 512);
    end else begin
      return -quarter(1024 - a);
    end
  endfunction

  function automatic int radius(input int ring);
    case (ring)
      0:       return 8191;
      1:       return 2979;
      2:       return 4414;
      default: return 1554;
    endcase
  endfunction

  function automatic longint energy_scale(input int mode);
    case (mode)
      2:       return 20923;
      3:       return 26711;
      default: return 16384;
    endcase
  endfunction

  function automatic longint root_of(input longint value);
    longint root;
    root = longint'($sqrt(real'(value)));
    while (root * root > value) begin
      root--;
    end
    while ((root + 1) * (root + 1) <= value) begin
      root++;
    end
    return root;
  endfunction

  function automatic longint unit_i(input int r, input int k);
    return longint'(int'(real'(r) * $cos(k * PI / 24.0)));
  endfunction

  function automatic longint unit_q(input int r, input int k);
    return longint'(int'(real'(r) * $sin(k * PI / 24.0)));
  endfunction

  function automatic longint threshold(input longint amp, input longint boundary);
    longint bound;
    bound = (amp * boundary) >>> 12;
    return bound * bound;
  endfunction

  // Slicer rules; ring 0 outer, 1 16APSK inner, 2 32APSK middle, 3 32APSK inner
  function automatic void slice(input longint zi, input longint zq, input int mode, input longint amp,
                                output int ring, output int angle, output longint m2);
    longint ai;
    longint aq;
    longint u;
    longint w;
    bit     sw;
    bit     c [4];
    int     fo;
    int     a1;
    ai = (zi < 0) ? -zi : zi;
    aq = (zq < 0) ? -zq : zq;
    ai = (ai > 32767) ? 32767 : ai;
    aq = (aq > 32767) ? 32767 : aq;
    sw = aq > ai;
    u  = sw ? aq : ai;
    w  = sw ? ai : aq;
    m2 = ai * ai + aq * aq;
    for (int b = 0; b < 4; b++) begin
      c[b] = (w * 65536) >= (u * THRESHOLD_T[b]);
    end
    case (mode)
      2:       ring = (m2 >= threshold(amp, 2793)) ? 0 : 1;
      3:       ring = (m2 >= threshold(amp, 3152)) ? 0 : ((m2 >= threshold(amp, 1492)) ? 2 : 3);
      default: ring = 0;
    endcase
    if (mode == 0 || ring == 1 || ring == 3) begin
      fo = 6;
    end else if (mode == 1) begin
      fo = c[1] ? 6 : 0;
    end else if (mode == 2 || ring == 2) begin
      fo = c[2] ? 6 : 2;
    end else begin
      fo = c[3] ? 6 : (c[0] ? 3 : 0);
    end
    a1 = sw ? 12 - fo : fo;
    case ({zi < 0, zq < 0})
      2'b00:   angle = a1;
      2'b10:   angle = 24 - a1;
      2'b11:   angle = 24 + a1;
      default: angle = (48 - a1) % 48;
    endcase
  endfunction

  function automatic nco_entry_t nco_at(input int at);
    nco_entry_t found;
    found = nco_log[0];
    foreach (nco_log[i]) begin
      if (nco_log[i].cycle <= at) begin
        found = nco_log[i];
      end
    end
    return found;
  endfunction

  function automatic longint square_at(input int at);
    longint found;
    found = square_log[0].square;
    foreach (square_log[i]) begin
      if (square_log[i].cycle <= at) begin
        found = square_log[i].square;
      end
    end
    return found;
  endfunction

  // Rounds of 16 cycles from the last clear x. The round ending in cycle
  // x + 16k loads amp from the square of cycle x + 16(k - 1), and the first
  // two rounds give INIT.
  function automatic longint amp_at(input int at);
    int round;
    round = (at - last_clear - 1) / 16;
    if (at <= last_clear || round < 2) begin
      return clear_init;
    end
    return root_of(square_at(last_clear + 16 * (round - 1)));
  endfunction

  // One symbol entering the derotator in cycle t, by the timeline of the
  // loop: table of cycle t from theta of t - 1, thresholds of t + 3 from amp
  // of t, q from amp of t + 4, theta and f new from t + 7, the outer-ring
  // square from t + 6.
  task automatic model_symbol(input int t, input longint yi, input longint yq, input longint mu,
                              input longint base);
    nco_entry_t now;
    nco_entry_t last;
    longint     c;
    longint     s;
    longint     zi;
    longint     zq;
    int         ring;
    int         angle;
    longint     m2;
    longint     pi_;
    longint     pq;
    longint     amp_q;
    longint     ep;
    longint     square_last;
    longint     sample;
    entry_t     entry;
    int         a;

    // Entries that no later symbol can see are dropped
    while (nco_log.size() > 1 && nco_log[1].cycle <= t - 1) begin
      void'(nco_log.pop_front());
    end
    while (square_log.size() > 1 && square_log[1].cycle <= t - 40) begin
      void'(square_log.pop_front());
    end

    now = nco_at(t - 1);
    a   = int'(now.theta >>> 14);
    c   = table_sine((a + 256) % 1024);
    s   = table_sine(a);
    zi  = saturate((yi * c + yq * s) >>> 13, 16);
    zq  = saturate((yq * c - yi * s) >>> 13, 16);

    slice(zi, zq, int'(modulation), amp_at(t), ring, angle, m2);
    ring_count[ring]++;
    pi_ = unit_i(radius(ring), angle);
    pq  = unit_q(radius(ring), angle);

    amp_q           = amp_at(t + 4);
    entry.base      = base;
    entry.mu        = mu;
    entry.cos_value = c;
    entry.sin_value = s;
    entry.q_i       = (amp_q * pi_) >>> 13;
    entry.q_q       = (amp_q * pq) >>> 13;
    entry.m2        = m2;
    expected_entry[t + 6] = entry;
    expected_probe[t + 4] = base;

    // Loop filter and NCO
    ep   = zq * pi_ - zi * pq;
    last = nco_log[$];
    last.cycle     = t + 7;
    last.theta     = (last.theta + last.frequency + (ep >>> int'(gain_kp))) & 64'hFFFFFF;
    last.frequency = saturate(last.frequency + (ep >>> int'(gain_ki)), 24);
    if (last.frequency == 8388607 || last.frequency == -8388608) begin
      saturated_frequency++;
    end
    nco_log.push_back(last);

    // Outer-ring square
    sample      = (m2 * energy_scale(int'(modulation))) >>> 14;
    sample      = (sample > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : sample;
    square_last = square_log[$].square;
    square_log.push_back('{cycle: t + 6, square: square_last + ((sample - square_last) >>> int'(amp_shift))});
  endtask

  // Clear in cycle x: zero phase and frequency, amp from INIT and the square
  // from INIT squared, from x + 1.
  // The bench lets the pipeline drain first, so the logs stay in order.
  task automatic model_clear(input int x);
    nco_log.push_back('{cycle: x + 1, theta: 0, frequency: 0});
    square_log.push_back('{cycle: x + 1, square: longint'(amp_init) * longint'(amp_init)});
    last_clear = x;
    clear_init = longint'(amp_init);
  endtask

  // ==========================================================================
  // Checks, once per cycle
  // ==========================================================================

  task automatic check_outputs();
    entry_t want;
    if (expected_probe.exists(cycle)) begin
      if (!probe_dec_valid || longint'(probe_dec_base) != expected_probe[cycle]) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR cycle %0d: probe %0b base %0d, expected base %0d", cycle,
                   probe_dec_valid, probe_dec_base, expected_probe[cycle]);
        end
      end
      expected_probe.delete(cycle);
    end else if (probe_dec_valid) begin
      errors++;
      $display("ERROR cycle %0d: unexpected probe", cycle);
    end

    if (expected_entry.exists(cycle)) begin
      want = expected_entry[cycle];
      if (!dec_valid || longint'(dec_base) != want.base || longint'(dec_mu) != want.mu ||
          longint'(dec_cos) != want.cos_value || longint'(dec_sin) != want.sin_value ||
          longint'(dec_q_i) != want.q_i || longint'(dec_q_q) != want.q_q ||
          longint'(dec_m2) != want.m2) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR cycle %0d: entry %0b base %0d mu %0d cs (%0d,%0d) q (%0d,%0d) m2 %0d",
                   cycle, dec_valid, dec_base, dec_mu, dec_cos, dec_sin, dec_q_i, dec_q_q, dec_m2);
          $display("      expected      base %0d mu %0d cs (%0d,%0d) q (%0d,%0d) m2 %0d",
                   want.base, want.mu, want.cos_value, want.sin_value, want.q_i, want.q_q, want.m2);
        end
      end
      entries++;
      expected_entry.delete(cycle);
    end else if (dec_valid) begin
      errors++;
      $display("ERROR cycle %0d: unexpected queue entry", cycle);
    end
  endtask

  // Next cycle: outputs of the cycle checked, inputs for the cycle driven
  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    check_outputs();
    sym_valid = 1'b0;
  endtask

  task automatic present(input longint yi, input longint yq);
    longint mu;
    mu        = longint'($urandom_range(0, 1023));
    sym_valid = 1'b1;
    sym_i     = 16'(yi);
    sym_q     = 16'(yq);
    sym_mu    = 10'(mu);
    sym_base  = 16'(cycle);
    if (!clear) begin
      model_symbol(cycle, yi, yq, mu, longint'(cycle & 16'hFFFF));
    end
  endtask

  task automatic idle(input int count);
    repeat (count) next_cycle();
  endtask

  task automatic clear_for(input int count, input bit late_symbol);
    idle(10);
    for (int i = 0; i < count; i++) begin
      next_cycle();
      clear = 1'b1;
      model_clear(cycle);
      // A symbol during the clear is dropped
      if (i == 0) begin
        present(1000, -1000);
      end
    end
    next_cycle();
    clear = 1'b0;
    // A symbol in the first cycle after a clear still meets the table
    // register loaded from the phase of the last clear cycle.
    if (late_symbol) begin
      present(2000, 3000);
    end
  endtask

  // ==========================================================================
  // Stimulus: rotated, drifting constellation points with noise
  // ==========================================================================

  function automatic void symbol(input int mode, input real level, input real phase,
                                 input real noise, output longint yi, output longint yq);
    int  ring;
    int  k;
    real x;
    real y;
    case (mode)
      0:       begin ring = 0; k = 6 + 12 * $urandom_range(0, 3); end
      1:       begin ring = 0; k = 6 * $urandom_range(0, 7); end
      2: begin
        ring = ($urandom_range(0, 3) == 0) ? 1 : 0;
        k    = (ring == 1) ? 6 + 12 * $urandom_range(0, 3) : 2 + 4 * $urandom_range(0, 11);
      end
      default: begin
        case ($urandom_range(0, 7))
          0:       begin ring = 3; k = 6 + 12 * $urandom_range(0, 3); end
          1, 2, 3: begin ring = 2; k = 2 + 4 * $urandom_range(0, 11); end
          default: begin ring = 0; k = 3 * $urandom_range(0, 15); end
        endcase
      end
    endcase
    x  = level * radius(ring) / 8191.0 * $cos(k * PI / 24.0 + phase);
    y  = level * radius(ring) / 8191.0 * $sin(k * PI / 24.0 + phase);
    x += noise * level * (jitter());
    y += noise * level * (jitter());
    yi = saturate(longint'(x), 16);
    yq = saturate(longint'(y), 16);
  endfunction

  // ==========================================================================
  // Loop latency: a phase step, then the first symbol derotated by the update
  // ==========================================================================

  task automatic measure_latency(output int loop_latency, output int decision_latency,
                                 output int entry_latency);
    int     first;
    int     changed;
    longint yi;
    longint yq;
    modulation = 2'd0;
    gain_kp    = 5'd4;
    gain_ki    = 5'd31;
    amp_init   = 16'd6000;
    amp_shift  = 4'd4;
    clear_for(2, 1'b0);

    // QPSK point 30 degrees off, one symbol every cycle
    yi    = longint'(6000.0 * $cos(PI / 4.0 + PI / 6.0));
    yq    = longint'(6000.0 * $sin(PI / 4.0 + PI / 6.0));
    first = -1;
    changed = -1;
    decision_latency = -1;
    entry_latency = -1;
    for (int i = 0; i < 40; i++) begin
      next_cycle();
      if (probe_dec_valid && decision_latency < 0) begin
        decision_latency = cycle - first;
      end
      if (dec_valid && entry_latency < 0) begin
        entry_latency = cycle - first;
      end
      if (dec_valid && changed < 0 && (dec_cos != 14'sd8191 || dec_sin != 14'sd0)) begin
        changed = int'(dec_base);
      end
      if (i < 30) begin
        present(yi, yq);
        if (first < 0) begin
          first = cycle;
        end
      end
    end
    loop_latency = changed - first;
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  initial begin
    longint yi;
    longint yq;
    real    level;
    real    phase;
    real    drift;
    real    noise;
    int     mode;
    int     density;
    int     loop_latency;
    int     decision_latency;
    int     entry_latency;

    errors              = 0;
    entries             = 0;
    cycle               = 0;
    saturated_frequency = 0;
    void'($urandom(32'h5eed_0003));

    rst_n      = 1'b0;
    clear      = 1'b0;
    sym_valid  = 1'b0;
    sym_i      = '0;
    sym_q      = '0;
    sym_mu     = '0;
    sym_base   = '0;
    modulation = 2'd0;
    gain_kp    = 5'd8;
    gain_ki    = 5'd14;
    amp_init   = 16'd8192;
    amp_shift  = 4'd6;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // A reset alone loads amp from INIT as a clear would
    model_clear(cycle);
    idle(12);

    // Loop latency first, from a clean start
    measure_latency(loop_latency, decision_latency, entry_latency);
    $display("carrier loop latency: %0d cycles (symbol t to the first symbol derotated by its update)",
             loop_latency);
    $display("decision latency: slicer output at t + %0d, queue entry at t + %0d", decision_latency,
             entry_latency);
    if (loop_latency != 8 || decision_latency != 4 || entry_latency != 6) begin
      errors++;
      $display("ERROR loop latency %0d (8 expected), decision t + %0d (t + 4), entry t + %0d (t + 6)",
               loop_latency, decision_latency, entry_latency);
    end
    idle(20);

    // Random segments, every modulation
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      mode       = segment % 4;
      modulation = 2'(mode);
      if (segment % 10 == 9) begin
        gain_kp = 5'($urandom_range(0, 31));
        gain_ki = 5'($urandom_range(0, 31));
      end else begin
        gain_kp = 5'($urandom_range(5, 12));
        gain_ki = 5'($urandom_range(12, 22));
      end
      level     = real'($urandom_range(2000, 30000));
      amp_init  = 16'($urandom_range(int'(level * 0.5), int'(level * 1.5)));
      amp_shift = 4'($urandom_range(0, 15));
      phase     = 2.0 * PI * $urandom_range(0, 999) / 1000.0;
      drift     = 0.05 * jitter();
      noise     = 0.001 * $urandom_range(0, 60);
      density   = $urandom_range(1, 4);
      clear_for($urandom_range(1, 3), 1'($urandom_range(0, 1)));

      for (int i = 0; i < SEGMENT_LENGTH; i++) begin
        next_cycle();
        if (i < SEGMENT_LENGTH - 20 && $urandom_range(1, density) == 1) begin
          if ($urandom_range(0, 49) == 0) begin
            yi = longint'($urandom_range(0, 65535)) - 32768;
            yq = longint'($urandom_range(0, 65535)) - 32768;
          end else begin
            symbol(mode, level, phase, noise, yi, yq);
          end
          present(yi, yq);
          phase += drift;
        end
      end
    end
    idle(20);

    $display("carrier_recovery_tb: %0d queue entries checked, rings %0d/%0d/%0d/%0d, f saturated %0d times, %0d errors",
             entries, ring_count[0], ring_count[1], ring_count[2], ring_count[3],
             saturated_frequency, errors);
    if (expected_entry.num() != 0 || expected_probe.num() != 0) begin
      errors++;
      $display("ERROR %0d entries never left", expected_entry.num());
    end
    if (errors != 0 || entries < SEGMENTS * SEGMENT_LENGTH / 4) begin
      $fatal(1, "carrier_recovery_tb failed");
    end
    $finish;
  end

endmodule
